// March C- controller for all 23 macros of the cluster.
// A start first asks the core to quiesce and waits for it to go idle. The March elements then
// drive the core's three macros through its BIST port and, for addresses below 256, the twenty
// partition macros through BIST operations broadcast on the downstream bus. STATUS operations
// collect the partitions' fail bits at the end, and the run ends when the flow-table sweep that
// closes every flow again is over.
module rxe_mbist
  import rxe_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic scan_en,

  // Control and results
  input  logic bist_start,
  input  logic bist_inject,
  input  logic [4:0] bist_inject_select,
  output logic bist_busy,
  output logic bist_done,
  output logic [22:0] bist_fail_bits,

  // Core
  input  logic core_idle,
  input  logic sweep_busy,
  output logic bist_quiesce,
  output logic bist_active,
  output logic bist_read,
  output logic bist_write,
  output logic [10:0] bist_addr,
  output logic bist_value,
  output logic bist_inject_en,
  output logic [1:0] bist_inject_macro,
  input  logic [2:0] bist_fail,
  output logic sweep_req,

  // Partitions
  output logic bist_dn_valid,
  output logic [PARTITIONS-1:0] bist_dn_part_mask,
  output logic [2:0] bist_dn_op,
  output logic [24:0] bist_dn_aux,
  input  logic bist_dn_ready,
  input  logic mgmt_up_valid,
  input  logic [1:0] mgmt_up_part,
  input  logic mgmt_up_status,
  input  logic [4:0] mgmt_up_fail
);

  typedef enum logic [2:0] {
    IDLE,
    QUIESCE,
    MARCH,
    DRAIN,
    STATUS,
    COLLECT,
    SWEEP
  } state_t;

  state_t state;
  logic bist_clk;
  logic clock_enable;
  logic start_delayed;

  // March position
  logic [2:0] element;
  logic [10:0] step_count;
  logic sweep_seen;
  logic [10:0] address;
  logic second_op;
  logic split_second;

  // Injection target
  logic inject_partition;
  logic [1:0] inject_part;
  logic [2:0] inject_macro;
  logic [4:0] inject_offset;
  logic [1:0] select_part;
  logic [2:0] select_macro;

  // Current operation
  logic has_read;
  logic has_write;
  logic going_down;
  logic is_read;
  logic op_value;
  logic last_address;
  logic needs_partitions;
  logic split_read;
  logic step_done;
  logic [PARTITIONS-1:0] received;
  logic [PARTITIONS-1:0] inject_mask;

  // Root clock gate, open only while a run is in progress
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      start_delayed <= 1'b0;
      clock_enable <= 1'b1;
    end else begin
      start_delayed <= bist_start;
      clock_enable <= bist_start | bist_busy;
    end
  end

  rxe_clock_gate u_clock_gate (
    .clk(core_clk),
    .enable(clock_enable),
    .test_enable(scan_en),
    .gated_clk(bist_clk)
  );

  // Elements: up w0; up r0,w1; up r1,w0; down r0,w1; down r1,w0; up r0
  assign has_read = element != 3'd0;
  assign has_write = element != 3'd5;
  assign going_down = (element == 3'd3) | (element == 3'd4);
  assign is_read = has_read & ~second_op;
  assign op_value = is_read ? ((element == 3'd2) | (element == 3'd4)) : ((element == 3'd1) | (element == 3'd3));
  assign last_address = &step_count;

  // Down elements count the same way and invert the row number
  assign address = going_down ? ~step_count : step_count;

  // Partition macros for macro numbers 3 to 22: partition (n - 3) / 5, macro (n - 3) % 5
  assign inject_offset = bist_inject_select - 5'd3;

  always_comb begin
    if (inject_offset >= 5'd15) begin
      select_part = 2'd3;
      select_macro = 3'(inject_offset - 5'd15);
    end else if (inject_offset >= 5'd10) begin
      select_part = 2'd2;
      select_macro = 3'(inject_offset - 5'd10);
    end else if (inject_offset >= 5'd5) begin
      select_part = 2'd1;
      select_macro = 3'(inject_offset - 5'd5);
    end else begin
      select_part = 2'd0;
      select_macro = inject_offset[2:0];
    end
  end

  // A read with a partition fault injected goes out twice, the faulty partition alone in the
  // second operation, because all partitions share one aux field.
  assign inject_mask = PARTITIONS'(1) << inject_part;
  assign needs_partitions = address[10:8] == 3'd0;
  assign split_read = is_read & inject_partition;

  always_comb begin
    bist_dn_op = OP_BIST;
    bist_dn_aux = {10'd0, 3'd0, 1'b0, op_value, is_read, ~is_read, address[7:0]};
    bist_dn_part_mask = '1;
    bist_dn_valid = 1'b0;
    if (state == MARCH) begin
      bist_dn_valid = needs_partitions;
      if (split_read) begin
        if (split_second) begin
          bist_dn_part_mask = inject_mask;
          bist_dn_aux[14:12] = inject_macro;
          bist_dn_aux[11] = 1'b1;
        end else begin
          bist_dn_part_mask = ~inject_mask;
        end
      end
    end else if (state == STATUS) begin
      bist_dn_valid = 1'b1;
      bist_dn_op = OP_STATUS;
      bist_dn_aux = '0;
    end
  end

  assign step_done = ~needs_partitions | (bist_dn_ready & (~split_read | split_second));

  // Sequence
  always_ff @(posedge bist_clk) begin
    if (!core_rst_n) begin
      state <= IDLE;
      bist_busy <= 1'b0;
      bist_done <= 1'b0;
      bist_quiesce <= 1'b0;
      bist_active <= 1'b0;
      sweep_req <= 1'b0;
      element <= '0;
      step_count <= '0;
      sweep_seen <= 1'b0;
      second_op <= 1'b0;
      split_second <= 1'b0;
      received <= '0;
      inject_partition <= 1'b0;
      inject_part <= '0;
      inject_macro <= '0;
      bist_inject_en <= 1'b0;
      bist_inject_macro <= '0;
    end else begin
      sweep_req <= 1'b0;
      case (state)
        IDLE: begin
          if (start_delayed) begin
            state <= QUIESCE;
            bist_busy <= 1'b1;
            bist_done <= 1'b0;
            bist_quiesce <= 1'b1;
            step_count <= '0;
            bist_inject_en <= bist_inject & (bist_inject_select < 5'd3);
            bist_inject_macro <= bist_inject_select[1:0];
            inject_partition <= bist_inject & (bist_inject_select >= 5'd3) & (bist_inject_select <= 5'd22);
            inject_part <= select_part;
            inject_macro <= select_macro;
          end
        end

        // core_idle is trusted from the third cycle of quiesce on, and a sweep in progress ends first
        QUIESCE: begin
          if (step_count != 11'd3) begin
            step_count <= step_count + 11'd1;
          end else if (core_idle && !sweep_busy) begin
            state <= MARCH;
            bist_active <= 1'b1;
            element <= '0;
            step_count <= '0;
            second_op <= 1'b0;
            split_second <= 1'b0;
          end
        end

        MARCH: begin
          if (needs_partitions && split_read && bist_dn_ready && !split_second) begin
            split_second <= 1'b1;
          end
          if (step_done) begin
            split_second <= 1'b0;
            if (has_read && has_write && !second_op) begin
              second_op <= 1'b1;
            end else begin
              second_op <= 1'b0;
              step_count <= step_count + 11'd1;
              if (last_address) begin
                if (element == 3'd5) begin
                  state <= DRAIN;
                  bist_active <= 1'b0;
                end else begin
                  element <= element + 3'd1;
                end
              end
            end
          end
        end

        // Let the last compares land before the partitions report
        DRAIN: begin
          step_count <= step_count + 11'd1;
          if (step_count == 11'd15) begin
            state <= STATUS;
            received <= '0;
          end
        end

        STATUS: begin
          if (bist_dn_ready) begin
            state <= COLLECT;
          end
        end

        COLLECT: begin
          if (mgmt_up_valid && mgmt_up_status) begin
            received[mgmt_up_part] <= 1'b1;
          end
          if (&received) begin
            state <= SWEEP;
            sweep_req <= 1'b1;
            bist_inject_en <= 1'b0;
            sweep_seen <= 1'b0;
          end
        end

        // The request reaches the flow table on the dispatcher's gated clock, a cycle or two
        // late, so the run ends only on a fall of sweep_busy that follows its rise.
        SWEEP: begin
          if (sweep_busy) begin
            sweep_seen <= 1'b1;
          end else if (sweep_seen) begin
            state <= IDLE;
            bist_quiesce <= 1'b0;
            bist_busy <= 1'b0;
            bist_done <= 1'b1;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Core macro operations, one cycle behind the step that issues them
  always_ff @(posedge bist_clk) begin
    if (!core_rst_n) begin
      bist_read <= 1'b0;
      bist_write <= 1'b0;
      bist_addr <= '0;
      bist_value <= 1'b0;
    end else begin
      bist_read <= (state == MARCH) & step_done & is_read;
      bist_write <= (state == MARCH) & step_done & ~is_read;
      if (state == MARCH && step_done) begin
        bist_addr <= address;
        bist_value <= op_value;
      end
    end
  end

  // Sticky fail bits: 0 to 2 from the core, 3 + 5p + m from partition p macro m
  always_ff @(posedge bist_clk) begin
    if (!core_rst_n) begin
      bist_fail_bits <= '0;
    end else if (state == IDLE && start_delayed) begin
      bist_fail_bits <= '0;
    end else begin
      bist_fail_bits[2:0] <= bist_fail_bits[2:0] | bist_fail;
      if (state == COLLECT && mgmt_up_valid && mgmt_up_status) begin
        for (int p = 0; p < PARTITIONS; p++) begin
          if (mgmt_up_part == 2'(p)) begin
            bist_fail_bits[3 + 5 * p +: 5] <= bist_fail_bits[3 + 5 * p +: 5] | mgmt_up_fail;
          end
        end
      end
    end
  end

endmodule
