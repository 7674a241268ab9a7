// Register map and table windows behind the AHB bridge.
// Each access from the bridge is decoded once. Registers answer in the next cycle, the flow and
// group tables go through the core's table port, and the partition tables through WRITE and READ
// operations on the downstream bus, whose read data returns as two READ events. Wide rows are
// written by staging the lower words and committing with the last one.
module rxe_regs
  import rxe_pkg::*;
(
  input  logic core_clk,
  input  logic regs_clk,
  input  logic core_rst_n,
  output logic clock_request,

  // Access from the bridge
  input  logic access_start,
  input  logic [15:0] access_addr,
  input  logic access_write,
  input  logic [31:0] access_wdata,
  output logic access_done,
  output logic [31:0] access_rdata,
  output logic access_error,

  // Configuration and control of the core
  output logic cfg_spec_en,
  output logic [PARTITIONS-1:0] cfg_part_enable,
  output logic [15:0] cfg_age_limit,
  output logic flush_req,
  output logic flush_all,
  output logic [10:0] flush_flow,
  input  logic flush_busy,
  input  logic sweep_busy,
  input  logic core_idle,

  // Flow and group table port
  output logic tbl_req,
  output logic tbl_write,
  output logic tbl_sel,
  output logic [10:0] tbl_addr,
  output logic [38:0] tbl_wdata,
  input  logic tbl_ack,
  input  logic [38:0] tbl_rdata,

  // Event pulses
  input  logic ev_chunk,
  input  logic ev_stale,
  input  logic ev_closed,
  input  logic ev_full,
  input  logic ev_aged,
  input  logic ev_spec_hit,
  input  logic ev_rescan,
  input  logic ev_match,

  // Partition table operations
  output logic mgmt_dn_valid,
  output logic [PARTITIONS-1:0] mgmt_dn_part_mask,
  output logic [2:0] mgmt_dn_op,
  output logic [SLOT_BITS-1:0] mgmt_dn_slot,
  output logic [24:0] mgmt_dn_aux,
  output logic [63:0] mgmt_dn_data,
  input  logic mgmt_dn_ready,
  input  logic mgmt_up_valid,
  input  logic [1:0] mgmt_up_part,
  input  logic mgmt_up_status,
  input  logic [16:0] mgmt_up_data,

  // BIST
  output logic bist_start,
  output logic bist_inject,
  output logic [4:0] bist_inject_select,
  input  logic bist_busy,
  input  logic bist_done,
  input  logic [22:0] bist_fail_bits
);

  localparam logic [31:0] ID_VALUE = 32'h5258_4501;

  // Register word addresses
  localparam logic [9:0] REG_ID = 10'h000;
  localparam logic [9:0] REG_CTRL = 10'h001;
  localparam logic [9:0] REG_AGE_LIMIT = 10'h002;
  localparam logic [9:0] REG_FLUSH = 10'h003;
  localparam logic [9:0] REG_STATUS = 10'h004;
  localparam logic [9:0] REG_BIST_CTRL = 10'h010;
  localparam logic [9:0] REG_BIST_STATUS = 10'h011;
  localparam logic [9:0] REG_BIST_FAIL = 10'h012;

  typedef enum logic [2:0] {
    IDLE,
    TABLE,
    PART_WRITE,
    PART_READ,
    PART_ANSWER
  } state_t;

  state_t state;
  logic [7:0] events;
  logic [7:0] events_delayed;
  logic [7:0][31:0] counters;
  logic [7:0] counter_clear;
  logic broadcast;
  logic [31:0] staged_word;
  logic second_pipe;

  // Address fields
  logic in_registers;
  logic in_group;
  logic in_flow;
  logic in_partition;
  logic [9:0] register_word;
  logic flow_word;
  logic [2:0] part_pipe;
  logic [1:0] part_table;
  logic [7:0] part_row;
  logic [1:0] part_word;

  // Decode results
  logic register_known;
  logic is_counter;
  logic part_word_valid;
  logic part_commit;
  logic write_half;
  logic [1:0] read_word;
  logic bad_access;
  logic [31:0] register_value;

  // Events are delayed by one free-running flop so that the branch clock is up when they count
  assign events = {ev_match, ev_rescan, ev_spec_hit, ev_aged, ev_full, ev_closed, ev_stale, ev_chunk};

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      events_delayed <= '0;
    end else begin
      events_delayed <= events;
    end
  end

  assign clock_request = (|events) | (state != IDLE);

  // Address decode
  assign in_registers = access_addr[15:10] == 6'b000000;
  assign in_group = (access_addr[15:10] == 6'b000001) & (access_addr[9:7] == 3'b000);
  assign in_flow = access_addr[15:12] == 4'b0100;
  assign in_partition = access_addr[15];
  assign register_word = access_addr[9:0];
  assign flow_word = access_addr[0];
  assign part_pipe = access_addr[14:12];
  assign part_table = access_addr[11:10];
  assign part_row = access_addr[9:2];
  assign part_word = access_addr[1:0];

  assign is_counter = register_word[9:3] == 7'b0000001;
  assign register_known = is_counter
                        | (register_word <= REG_STATUS)
                        | (register_word == REG_BIST_CTRL)
                        | (register_word == REG_BIST_STATUS)
                        | (register_word == REG_BIST_FAIL);

  // Header words 0-1, transition words 0-3, class map word 0
  always_comb begin
    case (part_table)
      TABLE_HEADER: begin
        part_word_valid = ~part_word[1];
        part_commit = part_word[0];
      end
      TABLE_TRANSITION: begin
        part_word_valid = 1'b1;
        part_commit = part_word[0];
      end
      TABLE_CLASS: begin
        part_word_valid = part_word == 2'd0;
        part_commit = 1'b1;
      end
      default: begin
        part_word_valid = 1'b0;
        part_commit = 1'b0;
      end
    endcase
  end

  // Previous FLUSH write still busy
  // A FLUSH write is refused only while the previous one keeps FLUSH busy, because FLUSH busy also covers
  // closings by age or FULL, and software flushes a flow that FULL has closed while its lost record waits.
  // The flop is on the free-running clock so that it clears while the register clock is stopped.
  logic flush_write_busy;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      flush_write_busy <= 1'b0;
    end else if (flush_req) begin
      flush_write_busy <= 1'b1;
    end else if (!flush_busy) begin
      flush_write_busy <= 1'b0;
    end
  end

  // While BIST runs, the macro windows and the FLUSH and BIST_CTRL writes are refused
  always_comb begin
    if (in_registers) begin
      bad_access = ~register_known;
      if (access_write && register_word == REG_FLUSH) begin
        bad_access = flush_write_busy | bist_busy;
      end
      if (access_write && register_word == REG_BIST_CTRL) begin
        bad_access = bist_busy;
      end
    end else if (in_group) begin
      bad_access = 1'b0;
    end else if (in_flow) begin
      bad_access = bist_busy;
    end else if (in_partition) begin
      bad_access = bist_busy | ~part_word_valid;
    end else begin
      bad_access = 1'b1;
    end
  end

  // Register read mux
  always_comb begin
    register_value = '0;
    if (is_counter) begin
      register_value = counters[register_word[2:0]];
    end else begin
      case (register_word)
        REG_ID: register_value = ID_VALUE;
        REG_CTRL: register_value = {23'd0, broadcast, cfg_part_enable, 3'd0, cfg_spec_en};
        REG_AGE_LIMIT: register_value = {16'd0, cfg_age_limit};
        REG_FLUSH: register_value = {31'd0, flush_busy};
        REG_STATUS: register_value = {28'd0, core_idle, bist_busy, flush_busy, sweep_busy};
        REG_BIST_CTRL: register_value = {19'd0, bist_inject_select, 6'd0, bist_inject, bist_busy};
        REG_BIST_STATUS: register_value = {29'd0, bist_done & ~(|bist_fail_bits), bist_done, bist_busy};
        REG_BIST_FAIL: register_value = {9'd0, bist_fail_bits};
        default: register_value = '0;
      endcase
    end
  end

  // Flow and group table port
  assign tbl_write = access_write;
  assign tbl_sel = in_group;
  assign tbl_addr = in_group ? {4'd0, access_addr[6:0]} : access_addr[11:1];
  assign tbl_wdata = in_group ? {31'd0, access_wdata[7:0]} : {access_wdata[6:0], staged_word};

  // Partition table operations
  assign mgmt_dn_valid = (state == PART_WRITE) | (state == PART_READ);
  assign mgmt_dn_op = access_write ? OP_WRITE : OP_READ;
  assign write_half = access_write & (part_table == TABLE_TRANSITION) & (part_word == 2'd3);
  assign read_word = access_write ? 2'd0 : part_word;
  assign mgmt_dn_aux = {12'd0, read_word, write_half, part_table, part_row};

  // Unused bus bits are zero
  always_comb begin
    if (!access_write) begin
      mgmt_dn_data = '0;
    end else if (part_table == TABLE_CLASS) begin
      mgmt_dn_data = {60'd0, access_wdata[3:0]};
    end else begin
      mgmt_dn_data = {access_wdata, staged_word};
    end
  end

  always_comb begin
    if (broadcast && access_write) begin
      mgmt_dn_part_mask = '1;
      mgmt_dn_slot = {second_pipe, {CTX_BITS{1'b0}}};
    end else begin
      mgmt_dn_part_mask = PARTITIONS'(1) << part_pipe[2:1];
      mgmt_dn_slot = {part_pipe[0], {CTX_BITS{1'b0}}};
    end
  end

  // Access sequencing
  always_ff @(posedge regs_clk) begin
    if (!core_rst_n) begin
      state <= IDLE;
      access_done <= 1'b0;
      access_rdata <= '0;
      access_error <= 1'b0;
      cfg_spec_en <= 1'b0;
      cfg_part_enable <= '1;
      broadcast <= 1'b0;
      cfg_age_limit <= 16'h0100;
      flush_req <= 1'b0;
      flush_all <= 1'b0;
      flush_flow <= '0;
      tbl_req <= 1'b0;
      staged_word <= '0;
      second_pipe <= 1'b0;
      bist_start <= 1'b0;
      bist_inject <= 1'b0;
      bist_inject_select <= '0;
    end else begin
      access_done <= 1'b0;
      flush_req <= 1'b0;
      bist_start <= 1'b0;
      case (state)
        IDLE: begin
          if (access_start) begin
            access_rdata <= '0;
            access_error <= bad_access;
            if (bad_access) begin
              access_done <= 1'b1;
            end else if (in_registers) begin
              access_done <= 1'b1;
              if (access_write) begin
                if (register_word == REG_FLUSH) begin
                  flush_req <= 1'b1;
                  flush_all <= access_wdata[31];
                  flush_flow <= access_wdata[10:0];
                end
                if (register_word == REG_CTRL) begin
                  cfg_spec_en <= access_wdata[0];
                  cfg_part_enable <= access_wdata[7:4];
                  broadcast <= access_wdata[8];
                end
                if (register_word == REG_AGE_LIMIT) begin
                  cfg_age_limit <= access_wdata[15:0];
                end
                if (register_word == REG_BIST_CTRL) begin
                  bist_start <= access_wdata[0];
                  bist_inject <= access_wdata[1];
                  bist_inject_select <= access_wdata[12:8];
                end
              end else begin
                access_rdata <= register_value;
              end
            end else if (in_group || in_flow) begin
              if (in_flow && access_write && !flow_word) begin
                staged_word <= access_wdata;
                access_done <= 1'b1;
              end else begin
                tbl_req <= 1'b1;
                state <= TABLE;
              end
            end else if (access_write && !part_commit) begin
              staged_word <= access_wdata;
              access_done <= 1'b1;
            end else begin
              second_pipe <= 1'b0;
              state <= access_write ? PART_WRITE : PART_READ;
            end
          end
        end

        TABLE: begin
          if (tbl_ack) begin
            tbl_req <= 1'b0;
            state <= IDLE;
            access_done <= 1'b1;
            if (!access_write) begin
              if (in_group) begin
                access_rdata <= {24'd0, tbl_rdata[7:0]};
              end else if (flow_word) begin
                access_rdata <= {25'd0, tbl_rdata[38:32]};
              end else begin
                access_rdata <= tbl_rdata[31:0];
              end
            end
          end
        end

        // A broadcast write goes out twice, once for each pipe of every partition
        PART_WRITE: begin
          if (mgmt_dn_ready) begin
            if (broadcast && !second_pipe) begin
              second_pipe <= 1'b1;
            end else begin
              state <= IDLE;
              access_done <= 1'b1;
            end
          end
        end

        PART_READ: begin
          if (mgmt_dn_ready) begin
            state <= PART_ANSWER;
          end
        end

        // The low half arrives first, the high half ends the access
        PART_ANSWER: begin
          if (mgmt_up_valid && mgmt_up_part == part_pipe[2:1] && !mgmt_up_status) begin
            if (mgmt_up_data[16]) begin
              access_rdata[31:16] <= mgmt_up_data[15:0];
              state <= IDLE;
              access_done <= 1'b1;
            end else begin
              access_rdata[15:0] <= mgmt_up_data[15:0];
            end
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Event counters; an event in the cycle of a clearing write is lost
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      counter_clear[i] = (state == IDLE) & access_start & access_write & in_registers & is_counter & (register_word[2:0] == 3'(i));
    end
  end

  always_ff @(posedge regs_clk) begin
    if (!core_rst_n) begin
      counters <= '0;
    end else begin
      for (int i = 0; i < 8; i++) begin
        if (counter_clear[i]) begin
          counters[i] <= '0;
        end else if (events_delayed[i]) begin
          counters[i] <= counters[i] + 32'd1;
        end
      end
    end
  end

endmodule
