// Gap handling: held slots, speculation, the merge walk and the record buffer (first cut: no slot is offered)
module rxe_gap
  import rxe_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic cfg_spec_en,
  input  logic [15:0] cfg_age_limit,
  input  logic flush_chains,

  input  logic hold_valid,
  input  logic [3:0] hold_slot,
  input  logic [10:0] hold_flow,
  input  logic [23:0] hold_seq,
  input  logic [7:0] hold_start,
  input  logic [6:0] hold_group,
  output logic slot_free_valid,
  output logic [3:0] slot_free,
  input  logic held_valid,
  input  logic [3:0] held_slot,
  input  logic [4:0] held_beat,
  input  logic [63:0] held_data,
  input  logic held_final,
  input  logic [10:0] sort_flow,
  output logic sort_walk_busy,
  input  logic [10:0] done_flow,
  output logic done_has_slots,
  input  logic walk_valid,
  input  logic [10:0] walk_flow,
  input  logic [23:0] walk_end,
  input  logic [7:0] walk_state,
  input  logic [6:0] walk_group,
  output logic walk_ready,
  input  logic pass_done_valid,
  input  logic [3:0] pass_done_slot,
  input  logic [1:0] pass_done_candidate,
  input  logic [7:0] pass_done_state,
  input  logic rescan_done_valid,
  input  logic [7:0] rescan_done_state,
  output logic gap_ready,
  output logic start_valid,
  output logic [1:0] start_kind,
  output logic [10:0] start_flow,
  output logic [23:0] start_seq,
  output logic [6:0] start_group,
  output logic [3:0] start_slot,
  output logic [1:0] start_candidate,
  output logic [7:0] start_last,
  input  logic start_grant,
  input  logic [5:0] start_context,
  output logic replay_valid,
  output logic [2:0] replay_op,
  output logic [5:0] replay_context,
  output logic [24:0] replay_aux,
  output logic [63:0] replay_data,
  input  logic replay_ready,
  output logic walk_write_req,
  output logic [10:0] walk_write_flow,
  output logic [38:0] walk_write_row,
  input  logic walk_write_grant,
  output logic age_req,
  output logic [10:0] age_flow,
  input  logic age_ack,
  input  logic close_valid,
  input  logic [10:0] close_flow,
  input  logic spec_valid,
  input  logic [3:0] spec_slot,
  input  logic [1:0] spec_candidate,
  input  logic [47:0] spec_record,
  output logic spec_ready,
  output logic commit_valid,
  output logic [47:0] commit_record,
  input  logic commit_ready,
  output logic ev_stale,
  output logic ev_aged,
  output logic ev_spec_hit,
  output logic ev_rescan,
  output logic busy,

  input  logic bist_active,
  input  logic bist_read,
  input  logic bist_write,
  input  logic [7:0] bist_addr,
  input  logic bist_value,
  input  logic [1:0] bist_inject,
  output logic [1:0] bist_fail
);

  logic buffer_ce;
  logic [255:0] buffer_rdata;
  logic gap_ce;
  logic [127:0] gap_rdata;

  assign buffer_ce = 1'b0;
  assign gap_ce = 1'b0;

  rxe_sram_256x256 u_held_buffer (
    .clk(clk),
    .ce(buffer_ce),
    .we(1'b0),
    .addr(8'd0),
    .wdata(256'd0),
    .rdata(buffer_rdata),
    .bist_active(bist_active),
    .bist_read(bist_read),
    .bist_write(bist_write),
    .bist_addr(bist_addr),
    .bist_value(bist_value),
    .bist_inject(bist_inject[0]),
    .bist_fail(bist_fail[0])
  );

  rxe_sram_256x128 u_gap_table (
    .clk(clk),
    .ce(gap_ce),
    .we(1'b0),
    .addr(8'd0),
    .wdata(128'd0),
    .rdata(gap_rdata),
    .bist_active(bist_active),
    .bist_read(bist_read),
    .bist_write(bist_write),
    .bist_addr(bist_addr),
    .bist_value(bist_value),
    .bist_inject(bist_inject[1]),
    .bist_fail(bist_fail[1])
  );

  assign slot_free_valid = 1'b0;
  assign slot_free = '0;
  assign sort_walk_busy = 1'b0;
  assign done_has_slots = 1'b0;
  assign walk_ready = 1'b1;
  assign gap_ready = 1'b1;
  assign start_valid = 1'b0;
  assign start_kind = '0;
  assign start_flow = '0;
  assign start_seq = '0;
  assign start_group = '0;
  assign start_slot = '0;
  assign start_candidate = '0;
  assign start_last = '0;
  assign replay_valid = 1'b0;
  assign replay_op = '0;
  assign replay_context = '0;
  assign replay_aux = '0;
  assign replay_data = '0;
  assign walk_write_req = 1'b0;
  assign walk_write_flow = '0;
  assign walk_write_row = '0;
  assign age_req = 1'b0;
  assign age_flow = '0;
  assign spec_ready = 1'b1;
  assign commit_valid = 1'b0;
  assign commit_record = '0;
  assign ev_stale = 1'b0;
  assign ev_aged = 1'b0;
  assign ev_spec_hit = 1'b0;
  assign ev_rescan = 1'b0;
  assign busy = 1'b0;

endmodule
