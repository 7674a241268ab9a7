// Data-path core of the cluster: dispatcher, gap handling and egress, each behind its own root clock gate.
// The ingress register, the upstream input registers and the flush and sweep requests are taken on the
// free-running clock, because they arrive while a branch may be stopped. A branch's enable is one flop on the
// free-running clock, set in reset and while the branch or a branch that feeds it has work, and held one
// cycle longer so that event pulses clear.
module rxe_flow_core
  import rxe_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic scan_en,
  input  logic in_valid,
  output logic in_ready,
  input  logic [63:0] in_data,
  input  logic in_first,
  input  logic in_last,
  input  logic [2:0] in_bytes,
  input  logic [10:0] in_flow,
  input  logic [23:0] in_seq,
  output logic match_valid,
  input  logic match_ready,
  output logic [47:0] match_data,
  input  logic [PARTITIONS-1:0] up_valid,
  output logic [PARTITIONS-1:0] up_ready,
  input  logic [PARTITIONS-1:0][31:0] up_data,
  output logic [PARTITIONS-1:0] core_wake,
  output logic core_dn_valid,
  output logic [PARTITIONS-1:0] core_dn_parts,
  output logic [2:0] core_dn_op,
  output logic [SLOT_BITS-1:0] core_dn_slot,
  output logic [24:0] core_dn_aux,
  output logic [63:0] core_dn_data,
  input  logic core_dn_ready,
  input  logic cfg_spec_en,
  input  logic [PARTITIONS-1:0] cfg_part_enable,
  input  logic [15:0] cfg_age_limit,
  input  logic flush_req,
  input  logic flush_all,
  input  logic [10:0] flush_flow,
  output logic flush_busy,
  output logic sweep_busy,
  input  logic sweep_req,
  output logic core_idle,
  input  logic tbl_req,
  input  logic tbl_write,
  input  logic tbl_sel,
  input  logic [10:0] tbl_addr,
  input  logic [38:0] tbl_wdata,
  output logic tbl_ack,
  output logic [38:0] tbl_rdata,
  output logic ev_chunk,
  output logic ev_stale,
  output logic ev_closed,
  output logic ev_full,
  output logic ev_aged,
  output logic ev_spec_hit,
  output logic ev_rescan,
  output logic ev_match,
  output logic mgmt_up_valid,
  output logic [1:0] mgmt_up_part,
  output logic [29:0] mgmt_up_data,
  input  logic bist_quiesce,
  input  logic bist_active,
  input  logic bist_read,
  input  logic bist_write,
  input  logic [10:0] bist_addr,
  input  logic bist_value,
  input  logic bist_inject_en,
  input  logic [1:0] bist_inject_macro,
  output logic [2:0] bist_fail
);

  // Branch clocks
  logic dispatch_clk;
  logic gap_clk;
  logic egress_clk;
  logic dispatch_enable;
  logic gap_enable;
  logic egress_enable;
  logic dispatch_active;
  logic gap_active;
  logic egress_active;
  logic dispatch_active_last;
  logic gap_active_last;
  logic egress_active_last;

  always_ff @(posedge core_clk) begin
    dispatch_enable <= ~core_rst_n | dispatch_active | dispatch_active_last;
    gap_enable <= ~core_rst_n | gap_active | gap_active_last;
    egress_enable <= ~core_rst_n | egress_active | egress_active_last;
    dispatch_active_last <= dispatch_active;
    gap_active_last <= gap_active;
    egress_active_last <= egress_active;
  end

  rxe_clock_gate u_dispatch_gate (
    .clk(core_clk),
    .enable(dispatch_enable),
    .test_enable(scan_en),
    .gated_clk(dispatch_clk)
  );

  rxe_clock_gate u_gap_gate (
    .clk(core_clk),
    .enable(gap_enable),
    .test_enable(scan_en),
    .gated_clk(gap_clk)
  );

  rxe_clock_gate u_egress_gate (
    .clk(core_clk),
    .enable(egress_enable),
    .test_enable(scan_en),
    .gated_clk(egress_clk)
  );

  // Flush and sweep requests
  // Pulses from the registers are held here until the dispatcher's clock has taken them.
  logic flush_held;
  logic flush_held_all;
  logic [10:0] flush_held_flow;
  logic sweep_held;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      flush_held <= 1'b0;
      sweep_held <= 1'b0;
    end else begin
      if (flush_req) begin
        flush_held <= 1'b1;
      end else if (dispatch_enable) begin
        flush_held <= 1'b0;
      end
      if (sweep_req) begin
        sweep_held <= 1'b1;
      end else if (dispatch_enable) begin
        sweep_held <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (flush_req) begin
      flush_held_all <= flush_all;
      flush_held_flow <= flush_flow;
    end
  end

  // Ingress register
  logic ingress_stop;
  logic [3:0] queue_used;
  logic [3:0] chunks_used;
  logic few_open;
  logic first_hold;
  logic first_waiting;
  logic beat_valid;
  logic [63:0] beat_data;
  logic beat_first;
  logic beat_last;
  logic [2:0] beat_bytes;
  logic [10:0] beat_flow;
  logic [23:0] beat_seq;

  assign ingress_stop = sweep_busy | sweep_held | bist_active;

  rxe_dispatch_ingress u_ingress (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .stop(ingress_stop),
    .quiesce(bist_quiesce),
    .queue_used(queue_used),
    .chunks_used(chunks_used),
    .few_open(few_open),
    .first_hold(first_hold),
    .first_waiting(first_waiting),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .in_first(in_first),
    .in_last(in_last),
    .in_bytes(in_bytes),
    .in_flow(in_flow),
    .in_seq(in_seq),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_first(beat_first),
    .beat_last(beat_last),
    .beat_bytes(beat_bytes),
    .beat_flow(beat_flow),
    .beat_seq(beat_seq)
  );

  // Signals between the branches
  logic done_valid;
  logic [5:0] done_context;
  logic [7:0] done_state;
  logic done_ready;
  logic done_busy;
  logic [PARTITIONS-1:0] credit_valid;
  logic [PARTITIONS-1:0][SLOT_BITS-1:0] credit_slot;
  logic [PARTITIONS-1:0] credit_release;
  logic [5:0] match_context;
  logic [10:0] match_flow;
  logic [23:0] match_seq;
  logic [1:0] match_kind;
  logic [3:0] match_slot;
  logic [1:0] match_candidate;
  logic match_cancel;
  logic lost_valid;
  logic [10:0] lost_flow;
  logic [23:0] lost_offset;
  logic lost_ready;
  logic hold_valid;
  logic [3:0] hold_slot;
  logic [10:0] hold_flow;
  logic [23:0] hold_seq;
  logic [7:0] hold_start;
  logic slot_free_valid;
  logic [3:0] slot_free;
  logic held_valid;
  logic [3:0] held_slot;
  logic [4:0] held_beat;
  logic [63:0] held_data;
  logic held_final;
  logic [7:0] held_last;
  logic [10:0] sort_flow;
  logic sort_walk_busy;
  logic hold_sized;
  logic size_valid;
  logic [7:0] size_last;
  logic [23:0] sort_seq;
  logic sort_link;
  logic [23:0] sort_base;
  logic done_has_slots;
  logic [10:0] done_flow;
  logic walk_valid;
  logic [10:0] walk_flow;
  logic [23:0] walk_end;
  logic [7:0] walk_state;
  logic [6:0] walk_group;
  logic walk_ready;
  logic pass_done_valid;
  logic [3:0] pass_done_slot;
  logic [1:0] pass_done_candidate;
  logic [7:0] pass_done_state;
  logic rescan_done_valid;
  logic gap_ready;
  logic start_valid;
  logic [1:0] start_kind;
  logic [10:0] start_flow;
  logic [23:0] start_seq;
  logic [6:0] start_group;
  logic [3:0] start_slot;
  logic [1:0] start_candidate;
  logic [7:0] start_last;
  logic start_grant;
  logic [5:0] start_context;
  logic joint_request;
  logic joint_grant;
  logic joint_none;
  logic [3:0] joint_slot;
  logic [PARTITIONS-1:0] joint_parts;
  logic replay_valid;
  logic [2:0] replay_op;
  logic [PARTITIONS-1:0] replay_parts;
  logic [3:0] replay_dn_slot;
  logic replay_mark;
  logic [24:0] replay_aux;
  logic [63:0] replay_data;
  logic replay_ready;
  logic walk_write_req;
  logic [10:0] walk_write_flow;
  logic [38:0] walk_write_row;
  logic walk_write_grant;
  logic age_req;
  logic [10:0] age_flow;
  logic age_ack;
  logic close_valid;
  logic [10:0] close_flow;
  logic spec_valid;
  logic [3:0] spec_slot;
  logic [1:0] spec_candidate;
  logic [47:0] spec_record;
  logic spec_ready;
  logic commit_valid;
  logic [47:0] commit_record;
  logic commit_ready;
  logic dispatch_idle;
  logic gap_wake;
  logic gap_busy;
  logic egress_busy;
  logic gap_stale;
  logic ev_stale_sort;
  logic lost_pending;
  logic dispatch_flush_busy;

  // MBIST of the three macros
  // Addresses from 256 up exist only in the flow table.
  logic bist_small;
  logic [2:0] bist_inject;

  assign bist_small = bist_addr[10:8] == 3'd0;

  always_comb begin
    bist_inject = '0;
    bist_inject[bist_inject_macro] = bist_inject_en;
  end

  rxe_dispatch u_dispatch (
    .clk(dispatch_clk),
    .core_clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .part_enable(cfg_part_enable),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_first(beat_first),
    .beat_last(beat_last),
    .beat_bytes(beat_bytes),
    .beat_flow(beat_flow),
    .beat_seq(beat_seq),
    .queue_used(queue_used),
    .chunks_used(chunks_used),
    .few_open(few_open),
    .first_hold(first_hold),
    .first_waiting(first_waiting),
    .core_wake(core_wake),
    .core_dn_valid(core_dn_valid),
    .core_dn_parts(core_dn_parts),
    .core_dn_op(core_dn_op),
    .core_dn_slot(core_dn_slot),
    .core_dn_aux(core_dn_aux),
    .core_dn_data(core_dn_data),
    .core_dn_ready(core_dn_ready),
    .done_valid(done_valid),
    .done_context(done_context),
    .done_state(done_state),
    .done_ready(done_ready),
    .done_busy(done_busy),
    .credit_valid(credit_valid),
    .credit_slot(credit_slot),
    .credit_release(credit_release),
    .match_context(match_context),
    .match_flow(match_flow),
    .match_seq(match_seq),
    .match_kind(match_kind),
    .match_slot(match_slot),
    .match_candidate(match_candidate),
    .match_cancel(match_cancel),
    .lost_valid(lost_valid),
    .lost_flow(lost_flow),
    .lost_offset(lost_offset),
    .lost_ready(lost_ready),
    .hold_valid(hold_valid),
    .hold_slot(hold_slot),
    .hold_flow(hold_flow),
    .hold_seq(hold_seq),
    .hold_start(hold_start),
    .hold_sized(hold_sized),
    .size_valid(size_valid),
    .size_last(size_last),
    .slot_free_valid(slot_free_valid),
    .slot_free(slot_free),
    .held_valid(held_valid),
    .held_slot(held_slot),
    .held_beat(held_beat),
    .held_data(held_data),
    .held_final(held_final),
    .held_last(held_last),
    .sort_flow(sort_flow),
    .sort_walk_busy(sort_walk_busy),
    .sort_seq(sort_seq),
    .sort_link(sort_link),
    .sort_base(sort_base),
    .done_has_slots(done_has_slots),
    .done_flow(done_flow),
    .walk_valid(walk_valid),
    .walk_flow(walk_flow),
    .walk_end(walk_end),
    .walk_state(walk_state),
    .walk_group(walk_group),
    .walk_ready(walk_ready),
    .pass_done_valid(pass_done_valid),
    .pass_done_slot(pass_done_slot),
    .pass_done_candidate(pass_done_candidate),
    .pass_done_state(pass_done_state),
    .rescan_done_valid(rescan_done_valid),
    .gap_ready(gap_ready),
    .gap_wake(gap_wake),
    .start_valid(start_valid),
    .start_kind(start_kind),
    .start_flow(start_flow),
    .start_seq(start_seq),
    .start_group(start_group),
    .start_slot(start_slot),
    .start_candidate(start_candidate),
    .start_last(start_last),
    .start_grant(start_grant),
    .start_context(start_context),
    .joint_request(joint_request),
    .joint_grant(joint_grant),
    .joint_none(joint_none),
    .joint_slot(joint_slot),
    .joint_parts(joint_parts),
    .replay_valid(replay_valid),
    .replay_op(replay_op),
    .replay_parts(replay_parts),
    .replay_dn_slot(replay_dn_slot),
    .replay_mark(replay_mark),
    .replay_aux(replay_aux),
    .replay_data(replay_data),
    .replay_ready(replay_ready),
    .walk_write_req(walk_write_req),
    .walk_write_flow(walk_write_flow),
    .walk_write_row(walk_write_row),
    .walk_write_grant(walk_write_grant),
    .age_req(age_req),
    .age_flow(age_flow),
    .age_ack(age_ack),
    .close_valid(close_valid),
    .close_flow(close_flow),
    .flush_req(flush_held),
    .flush_all(flush_held_all),
    .flush_flow(flush_held_flow),
    .flush_busy(dispatch_flush_busy),
    .sweep_req(sweep_held),
    .sweep_busy(sweep_busy),
    .idle(dispatch_idle),
    .tbl_req(tbl_req),
    .tbl_write(tbl_write),
    .tbl_sel(tbl_sel),
    .tbl_addr(tbl_addr),
    .tbl_wdata(tbl_wdata),
    .tbl_ack(tbl_ack),
    .tbl_rdata(tbl_rdata),
    .ev_chunk(ev_chunk),
    .ev_stale(ev_stale_sort),
    .ev_closed(ev_closed),
    .ev_full(ev_full),
    .bist_active(bist_active),
    .bist_read(bist_read),
    .bist_write(bist_write),
    .bist_addr(bist_addr),
    .bist_value(bist_value),
    .bist_inject(bist_inject[0]),
    .bist_fail(bist_fail[0])
  );

  assign ev_stale = ev_stale_sort | gap_stale;

  rxe_gap u_gap (
    .clk(gap_clk),
    .rst_n(core_rst_n),
    .cfg_spec_en(cfg_spec_en),
    .cfg_age_limit(cfg_age_limit),
    .flush_chains(bist_quiesce),
    .hold_valid_in(hold_valid),
    .hold_slot_in(hold_slot),
    .hold_flow_in(hold_flow),
    .hold_seq_in(hold_seq),
    .hold_start_in(hold_start),
    .hold_sized_in(hold_sized),
    .size_valid_in(size_valid),
    .size_last_in(size_last),
    .slot_free_valid(slot_free_valid),
    .slot_free(slot_free),
    .held_valid_in(held_valid),
    .held_slot_in(held_slot),
    .held_beat_in(held_beat),
    .held_data_in(held_data),
    .held_final_in(held_final),
    .held_last_in(held_last),
    .sort_flow(sort_flow),
    .sort_walk_busy(sort_walk_busy),
    .sort_seq(sort_seq),
    .sort_link(sort_link),
    .sort_base(sort_base),
    .done_flow(done_flow),
    .done_has_slots(done_has_slots),
    .walk_valid(walk_valid),
    .walk_flow(walk_flow),
    .walk_end(walk_end),
    .walk_state(walk_state),
    .walk_group(walk_group),
    .walk_ready(walk_ready),
    .pass_done_valid(pass_done_valid),
    .pass_done_slot(pass_done_slot),
    .pass_done_candidate(pass_done_candidate),
    .pass_done_state(pass_done_state),
    .rescan_done_valid(rescan_done_valid),
    .gap_ready(gap_ready),
    .start_valid(start_valid),
    .start_kind(start_kind),
    .start_flow(start_flow),
    .start_seq(start_seq),
    .start_group(start_group),
    .start_slot(start_slot),
    .start_candidate(start_candidate),
    .start_last(start_last),
    .start_grant(start_grant),
    .start_context(start_context),
    .joint_request(joint_request),
    .joint_grant(joint_grant),
    .joint_none(joint_none),
    .joint_slot(joint_slot),
    .joint_parts(joint_parts),
    .replay_valid(replay_valid),
    .replay_op(replay_op),
    .replay_parts(replay_parts),
    .replay_dn_slot(replay_dn_slot),
    .replay_mark(replay_mark),
    .replay_aux(replay_aux),
    .replay_data(replay_data),
    .replay_ready(replay_ready),
    .walk_write_req(walk_write_req),
    .walk_write_flow(walk_write_flow),
    .walk_write_row(walk_write_row),
    .walk_write_grant(walk_write_grant),
    .age_req(age_req),
    .age_flow(age_flow),
    .age_ack(age_ack),
    .close_valid(close_valid),
    .close_flow(close_flow),
    .spec_valid(spec_valid),
    .spec_slot(spec_slot),
    .spec_candidate(spec_candidate),
    .spec_record(spec_record),
    .spec_ready(spec_ready),
    .commit_valid(commit_valid),
    .commit_record(commit_record),
    .commit_ready(commit_ready),
    .ev_stale(gap_stale),
    .ev_aged(ev_aged),
    .ev_spec_hit(ev_spec_hit),
    .ev_rescan(ev_rescan),
    .busy(gap_busy),
    .bist_active(bist_active),
    .bist_read(bist_read & bist_small),
    .bist_write(bist_write & bist_small),
    .bist_addr(bist_addr[7:0]),
    .bist_value(bist_value),
    .bist_inject(bist_inject[2:1]),
    .bist_fail(bist_fail[2:1])
  );

  // Egress
  logic [PARTITIONS-1:0][2:0] event_queue_used;
  logic [PARTITIONS-1:0] event_valid;
  logic [PARTITIONS-1:0][31:0] event_data;
  logic record_valid;
  logic record_ready;
  logic [47:0] record_data;

  rxe_egress_front u_egress_front (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .up_valid(up_valid),
    .up_ready(up_ready),
    .up_data(up_data),
    .queue_used(event_queue_used),
    .event_valid(event_valid),
    .event_data(event_data)
  );

  rxe_egress u_egress (
    .clk(egress_clk),
    .rst_n(core_rst_n),
    .event_valid(event_valid),
    .event_data(event_data),
    .queue_used(event_queue_used),
    .done_valid(done_valid),
    .done_context(done_context),
    .done_state(done_state),
    .done_ready(done_ready),
    .done_busy(done_busy),
    .credit_valid(credit_valid),
    .credit_slot(credit_slot),
    .credit_release(credit_release),
    .match_context(match_context),
    .match_flow(match_flow),
    .match_seq(match_seq),
    .match_kind(match_kind),
    .match_slot(match_slot),
    .match_candidate(match_candidate),
    .match_cancel(match_cancel),
    .lost_valid(lost_valid),
    .lost_flow(lost_flow),
    .lost_offset(lost_offset),
    .lost_ready(lost_ready),
    .spec_valid(spec_valid),
    .spec_slot(spec_slot),
    .spec_candidate(spec_candidate),
    .spec_record(spec_record),
    .spec_ready(spec_ready),
    .commit_valid(commit_valid),
    .commit_record(commit_record),
    .commit_ready(commit_ready),
    .record_valid(record_valid),
    .record_ready(record_ready),
    .record_data(record_data),
    .mgmt_up_valid(mgmt_up_valid),
    .mgmt_up_part(mgmt_up_part),
    .mgmt_up_data(mgmt_up_data),
    .ev_match(ev_match),
    .lost_pending(lost_pending),
    .busy(egress_busy)
  );

  // The east-edge registers stay on the free-running clock, so the port's paths see no gate delay
  rxe_match_port u_match_port (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .record_valid(record_valid),
    .record_ready(record_ready),
    .record_data(record_data),
    .match_valid(match_valid),
    .match_ready(match_ready),
    .match_data(match_data)
  );

  assign flush_busy = flush_held | dispatch_flush_busy | lost_pending;
  assign core_idle = dispatch_idle & ~gap_busy & ~egress_busy & ~match_valid & ~flush_held & ~sweep_held;

  // Branch activity
  // A branch also runs while a branch that hands it work in the same cycle is busy.
  // The macros and their BIST compare registers sit in the dispatcher and gap branches, so MBIST runs them.
  // The dispatcher hands the egress a lost record only from a done event in hand or from a closing, and
  // both are under way in the cycle before, so done_busy and flush_busy wake the egress in time. The
  // dispatcher's other hand-offs to the gap handling concern held slots, so only a hold needs its wake.
  assign dispatch_active = (in_valid & in_ready) | beat_valid | ~dispatch_idle | egress_busy | gap_busy | tbl_req | flush_held | sweep_held | bist_active;
  assign gap_active = gap_busy | gap_wake | egress_busy | bist_quiesce | bist_active;
  assign egress_active = egress_busy | |up_valid | gap_busy | done_busy | dispatch_flush_busy;

endmodule
