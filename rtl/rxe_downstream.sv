// Downstream bus to the partitions, its output register and the wake lines.
// A partition's wake rises for core traffic or a pending management operation, and a request
// for that partition is taken only once its wake has been high for two cycles, so the partition's
// root clock is running when the operation arrives. A core request names its partitions by a mask,
// several of them for a joint transfer, and waits until all of them are awake. Management operations
// win over core requests, and BIST operations over register operations.
module rxe_downstream
  import rxe_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst_n,

  // Core requests
  input  logic [PARTITIONS-1:0] core_wake,
  input  logic core_dn_valid,
  input  logic [PARTITIONS-1:0] core_dn_parts,
  input  logic [2:0] core_dn_op,
  input  logic [SLOT_BITS-1:0] core_dn_slot,
  input  logic [24:0] core_dn_aux,
  input  logic [63:0] core_dn_data,
  output logic core_dn_ready,

  // Register requests
  input  logic mgmt_dn_valid,
  input  logic [PARTITIONS-1:0] mgmt_dn_part_mask,
  input  logic [2:0] mgmt_dn_op,
  input  logic [SLOT_BITS-1:0] mgmt_dn_slot,
  input  logic [24:0] mgmt_dn_aux,
  input  logic [63:0] mgmt_dn_data,
  output logic mgmt_dn_ready,

  // BIST requests
  input  logic bist_dn_valid,
  input  logic [PARTITIONS-1:0] bist_dn_part_mask,
  input  logic [2:0] bist_dn_op,
  input  logic [24:0] bist_dn_aux,
  output logic bist_dn_ready,

  // Partition bus
  output logic [PARTITIONS-1:0] wake,
  output logic [PARTITIONS-1:0] dn_valid,
  output logic [2:0] dn_op,
  output logic [SLOT_BITS-1:0] dn_slot,
  output logic [24:0] dn_aux,
  output logic [63:0] dn_data
);

  logic [PARTITIONS-1:0] wake_held;
  logic [PARTITIONS-1:0] awake;
  logic [PARTITIONS-1:0] wake_next;
  logic bist_take;
  logic mgmt_take;
  logic core_take;

  // Partitions whose wake has been high for two cycles
  assign awake = wake & wake_held;

  // Arbitration
  assign bist_take = bist_dn_valid & ((awake & bist_dn_part_mask) == bist_dn_part_mask);
  assign mgmt_take = mgmt_dn_valid & ~bist_dn_valid & ((awake & mgmt_dn_part_mask) == mgmt_dn_part_mask);
  assign core_take = core_dn_valid & ~bist_take & ~mgmt_take & ((awake & core_dn_parts) == core_dn_parts);

  assign bist_dn_ready = bist_take;
  assign mgmt_dn_ready = mgmt_take;
  assign core_dn_ready = core_take;

  // Wake stays up while a request waits and through the cycle in which it is on the bus
  assign wake_next = core_wake
                   | ({PARTITIONS{core_dn_valid}} & core_dn_parts)
                   | ({PARTITIONS{bist_dn_valid}} & bist_dn_part_mask)
                   | ({PARTITIONS{mgmt_dn_valid}} & mgmt_dn_part_mask)
                   | dn_valid;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      wake <= '0;
      wake_held <= '0;
    end else begin
      wake <= wake_next;
      wake_held <= wake;
    end
  end

  // Output register
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      dn_valid <= '0;
      dn_op <= OP_NOP;
      dn_slot <= '0;
      dn_aux <= '0;
      dn_data <= '0;
    end else if (bist_take) begin
      dn_valid <= bist_dn_part_mask;
      dn_op <= bist_dn_op;
      dn_slot <= '0;
      dn_aux <= bist_dn_aux;
      dn_data <= '0;
    end else if (mgmt_take) begin
      dn_valid <= mgmt_dn_part_mask;
      dn_op <= mgmt_dn_op;
      dn_slot <= mgmt_dn_slot;
      dn_aux <= mgmt_dn_aux;
      dn_data <= mgmt_dn_data;
    end else if (core_take) begin
      dn_valid <= core_dn_parts;
      dn_op <= core_dn_op;
      dn_slot <= core_dn_slot;
      dn_aux <= core_dn_aux;
      dn_data <= core_dn_data;
    end else begin
      dn_valid <= '0;
    end
  end

endmodule
