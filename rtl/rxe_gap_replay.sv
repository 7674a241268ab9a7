// Replay of a held chunk to a context, for a speculative pass or a rescan.
// A job first takes a context with credit from the dispatcher, which opens the record, and then reads the
// slot's data rows from the held-chunk buffer one at a time. Each 32-byte row goes out as up to four beats,
// the first of them a FIRST with the pass's start state, skip and length. The next row is read while the
// current one is sent. A speculative job whose chunk is longer than 8 bytes and none of whose passes has started
// first asks for a joint start, one slot number in every enabled partition, and takes a single context only if
// no slot number is open in all of them. A joint FIRST is marked, and each partition adds its index to the start.
// A rescan whose flow is closed before it has a context is not taken, or is withdrawn while it waits.
module rxe_gap_replay
  import rxe_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic job_valid,
  input  logic [1:0] job_kind,
  input  logic [10:0] job_flow,
  input  logic [23:0] job_seq,
  input  logic [6:0] job_group,
  input  logic [3:0] job_slot,
  input  logic [1:0] job_candidate,
  input  logic [7:0] job_last,
  input  logic [7:0] job_start,
  input  logic [7:0] job_skip,
  input  logic job_joint,
  input  logic job_closed,
  output logic job_ready,
  input  logic job_withdraw,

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

  output logic joint_request,
  input  logic joint_grant,
  input  logic joint_none,
  input  logic [3:0] joint_slot,
  input  logic [PARTITIONS-1:0] joint_parts,
  output logic started_valid,
  output logic [3:0] started_candidates,

  output logic read_req,
  output logic [7:0] read_row,
  input  logic read_grant,
  input  logic read_valid,
  input  logic [255:0] read_data,

  output logic replay_valid,
  output logic [2:0] replay_op,
  output logic [PARTITIONS-1:0] replay_parts,
  output logic [3:0] replay_dn_slot,
  output logic replay_mark,
  output logic [24:0] replay_aux,
  output logic [63:0] replay_data,
  input  logic replay_ready,

  output logic busy,
  output logic [3:0] busy_slot
);

  typedef enum logic [1:0] {
    REPLAY_IDLE,
    REPLAY_START,
    REPLAY_STREAM
  } replay_state_t;

  replay_state_t state;
  logic [1:0] kind;
  logic [10:0] flow;
  logic [23:0] seq;
  logic [6:0] group;
  logic [3:0] slot;
  logic [1:0] candidate;
  logic [7:0] last;
  logic [7:0] start;
  logic [7:0] skip;
  logic joint_job;
  logic joint_wanted;
  logic [PARTITIONS-1:0] target_parts;
  logic [3:0] target_slot;
  logic target_mark;

  // Rows in flight
  logic [3:0] rows_asked;
  logic rows_all_asked;
  logic read_pending;
  logic [2:0] pending_row;
  logic [255:0] row_buffer;
  logic row_valid;
  logic [2:0] row_index;
  logic [127:0] spare;
  logic spare_valid;
  logic [2:0] spare_index;
  logic [4:0] beat;
  logic beat_final;
  logic [1:0] lane;
  logic [2:0] beat_row;
  logic from_spare;
  logic beat_ready;

  assign job_ready = state == REPLAY_IDLE;
  assign busy = state != REPLAY_IDLE;
  assign busy_slot = slot;

  assign start_valid = state == REPLAY_START && !joint_wanted;
  assign joint_request = state == REPLAY_START && joint_wanted;
  assign start_kind = kind;
  assign start_flow = flow;
  assign start_seq = seq;
  assign start_group = group;
  assign start_slot = slot;
  assign start_candidate = candidate;
  assign start_last = last;

  // One row register and a spare for the upper two lanes. The next row is read once the first two lanes of
  // the current one have gone, also when the port kept it waiting until later, and the upper lanes move to
  // the spare in the same cycle, so the row that lands can never overwrite a lane still to be sent.
  assign lane = beat[1:0];
  assign beat_row = beat[4:2];
  assign rows_all_asked = {rows_asked, 5'd0} > {1'b0, last};
  assign read_req = state == REPLAY_STREAM && !rows_all_asked && !read_pending
                    && {1'b0, beat} + 6'd2 >= {rows_asked, 2'b00};
  assign read_row = {slot, 1'b0, rows_asked[2:0]};

  assign from_spare = lane[1] && spare_valid && spare_index == beat_row;
  assign beat_ready = from_spare || (row_valid && row_index == beat_row);
  assign beat_final = {beat, 3'd0} + 8'd7 >= {1'b0, last};
  assign replay_valid = state == REPLAY_STREAM && beat_ready;
  assign replay_op = beat == 5'd0 ? OP_FIRST : OP_BEAT;
  assign replay_parts = target_parts;
  assign replay_dn_slot = target_slot;
  assign replay_mark = target_mark;
  assign replay_aux = beat == 5'd0 ? {1'b0, skip, last, start} : 25'd0;
  assign replay_data = from_spare ? spare[64 * lane[0] +: 64] : row_buffer[64 * lane +: 64];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= REPLAY_IDLE;
      rows_asked <= '0;
      read_pending <= 1'b0;
      row_valid <= 1'b0;
      spare_valid <= 1'b0;
      beat <= '0;
      joint_wanted <= 1'b0;
    end else begin
      case (state)
        REPLAY_IDLE: begin
          rows_asked <= '0;
          read_pending <= 1'b0;
          row_valid <= 1'b0;
          spare_valid <= 1'b0;
          beat <= '0;
          if (job_valid && !job_closed) begin
            state <= REPLAY_START;
            joint_wanted <= job_joint;
          end
        end
        REPLAY_START: begin
          if (start_grant || joint_grant) begin
            state <= REPLAY_STREAM;
          end else if (job_withdraw) begin
            state <= REPLAY_IDLE;
          end
          if (joint_none) begin
            joint_wanted <= 1'b0;
          end
        end
        REPLAY_STREAM: begin
          if (read_req && read_grant) begin
            rows_asked <= rows_asked + 4'd1;
            read_pending <= 1'b1;
            spare_valid <= rows_asked != 4'd0;
          end else if (read_valid) begin
            read_pending <= 1'b0;
            row_valid <= 1'b1;
          end
          if (replay_valid && replay_ready) begin
            beat <= beat + 5'd1;
            if (beat_final) begin
              state <= REPLAY_IDLE;
            end
          end
        end
        default: begin
          state <= REPLAY_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (read_req && read_grant) begin
      pending_row <= rows_asked[2:0];
      spare <= row_buffer[255:128];
      spare_index <= row_index;
    end
    if (read_valid) begin
      row_buffer <= read_data;
      row_index <= pending_row;
    end
  end

  always_ff @(posedge clk) begin
    if (state == REPLAY_IDLE && job_valid) begin
      kind <= job_kind;
      flow <= job_flow;
      seq <= job_seq;
      group <= job_group;
      slot <= job_slot;
      candidate <= job_candidate;
      last <= job_last;
      start <= job_start;
      skip <= job_skip;
      joint_job <= job_joint;
    end
  end

  // Target, taken in every cycle of the start so that the grant reaches no enable here
  always_ff @(posedge clk) begin
    if (state == REPLAY_START) begin
      target_parts <= joint_wanted ? joint_parts : PARTITIONS'(1) << start_context[5:4];
      target_slot <= joint_wanted ? joint_slot : start_context[3:0];
      target_mark <= joint_wanted;
    end
  end

  // Candidates of a job that asked for a joint start, known once it is granted
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started_valid <= 1'b0;
    end else begin
      started_valid <= state == REPLAY_START && joint_job && (start_grant || joint_grant);
    end
  end

  always_ff @(posedge clk) begin
    if (state == REPLAY_START) begin
      started_candidates <= joint_wanted ? joint_parts : 4'd1 << candidate;
    end
  end

endmodule
