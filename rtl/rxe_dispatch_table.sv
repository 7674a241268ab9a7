// Flow table, its port arbiter and the engines that own a row for a while: the sweep, the closing of flows
// and the table access from the registers. Row writes wait in a two-entry queue, where a second write to a row
// replaces the first, and every read takes the newest queued write of its row. The single port serves the
// sweep, then the queue when both entries are full, then reads (closing, register access, lookup), then the
// queue. Read data is registered in the cycle it leaves the macro. The group table sits here in flops.
module rxe_dispatch_table
  import rxe_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // sweep
  input  logic sweep_req,
  output logic sweep_busy,

  // done write-back
  input  logic done_req,
  input  logic [10:0] done_addr,
  input  logic [38:0] done_wdata,
  output logic done_grant,

  // end of a walk
  input  logic walk_req,
  input  logic [10:0] walk_addr,
  input  logic [38:0] walk_wdata,
  output logic walk_grant,

  // lookup of the sort
  input  logic lookup_req,
  input  logic [10:0] lookup_addr,
  output logic lookup_grant,

  // lookup data, two cycles after the grant
  output logic [38:0] row,


  // closing of flows
  input  logic close_req,
  input  logic close_hold,
  output logic commit_block,
  input  logic [10:0] close_flow,
  output logic close_ack,
  input  logic age_req,
  input  logic [10:0] age_flow,
  output logic age_ack,
  input  logic flush_req,
  input  logic flush_all,
  input  logic [10:0] flush_flow,
  output logic closing,
  output logic close_writing,
  output logic [10:0] closing_flow,
  output logic cancel_valid,
  output logic [10:0] cancel_flow,
  output logic [23:0] cancel_offset,
  input  logic cancel_in_flight,
  output logic release_valid,
  output logic [10:0] release_flow,
  output logic lost_valid,
  output logic [10:0] lost_flow,
  output logic [23:0] lost_offset,
  input  logic lost_ready,
  output logic flush_running,
  output logic busy,

  // register access
  input  logic tbl_req,
  input  logic tbl_write,
  input  logic tbl_sel,
  input  logic [10:0] tbl_addr,
  input  logic [38:0] tbl_wdata,
  output logic tbl_ack,
  output logic [38:0] tbl_rdata,
  output logic tbl_row_write,

  // group table
  input  logic [6:0] group_index,
  output logic [7:0] group_start,

  // MBIST
  input  logic bist_active,
  input  logic bist_read,
  input  logic bist_write,
  input  logic [10:0] bist_addr,
  input  logic bist_value,
  input  logic bist_inject,
  output logic bist_fail
);

  localparam logic [38:0] ROW_CLOSED = {24'd0, GROUP_CLOSED, 8'd0};

  typedef enum logic [2:0] {
    CLOSE_IDLE,
    CLOSE_READ,
    CLOSE_WAIT,
    CLOSE_DECIDE,
    CLOSE_WRITE,
    CLOSE_CANCEL,
    CLOSE_LOST
  } close_state_t;

  close_state_t close_state;
  logic close_all;
  logic [10:0] close_target;
  logic [38:0] close_row;
  logic close_dirty;
  logic flush_pending;
  logic flush_pending_all;
  logic [10:0] flush_pending_flow;
  logic [11:0] sweep_count;
  logic tbl_blank;
  logic tbl_busy;
  logic write_event;
  logic [10:0] write_flow;

  // Port arbiter
  logic ce;
  logic we;
  logic [10:0] addr;
  logic [38:0] wdata;
  logic [38:0] rdata;
  logic close_read_req;
  logic close_write_req;
  logic close_read_grant;
  logic close_write_grant;
  logic tbl_flow_req;
  logic tbl_grant;
  logic tbl_read_grant;
  logic tbl_write_grant;
  logic [1:0] queue_valid;
  logic [1:0][10:0] queue_addr;
  logic [1:0][38:0] queue_data;
  logic queue_drain;

  assign close_read_req = close_state == CLOSE_READ;
  assign close_write_req = close_state == CLOSE_WRITE & ~close_hold;
  assign tbl_flow_req = tbl_req & ~tbl_sel & ~tbl_blank & ~tbl_busy & ~tbl_ack;

  always_comb begin
    close_read_grant = 1'b0;
    tbl_read_grant = 1'b0;
    lookup_grant = 1'b0;
    queue_drain = 1'b0;
    ce = 1'b0;
    we = 1'b0;
    addr = lookup_addr;
    wdata = queue_data[0];
    if (sweep_busy) begin
      ce = 1'b1;
      we = 1'b1;
      addr = sweep_count[10:0];
      wdata = ROW_CLOSED;
    end else if (queue_valid[1]) begin
      queue_drain = 1'b1;
      ce = 1'b1;
      we = 1'b1;
      addr = queue_addr[0];
    end else if (close_read_req) begin
      close_read_grant = 1'b1;
      ce = 1'b1;
      addr = close_target;
    end else if (tbl_flow_req && !tbl_write) begin
      tbl_read_grant = 1'b1;
      ce = 1'b1;
      addr = tbl_addr;
    end else if (lookup_req && close_state != CLOSE_CANCEL) begin
      lookup_grant = 1'b1;
      ce = 1'b1;
    end else if (queue_valid[0]) begin
      queue_drain = 1'b1;
      ce = 1'b1;
      we = 1'b1;
      addr = queue_addr[0];
    end
  end

  // Write queue
  // One write is taken a cycle. The closing never meets a done event in hand, so its grant does not wait
  // for done write-backs.
  logic push;
  logic [10:0] push_addr;
  logic [38:0] push_data;
  logic [1:0] push_match;
  logic [1:0] kept_valid;
  logic [1:0][10:0] kept_addr;
  logic [1:0][38:0] kept_data;
  logic push_index;

  always_comb begin
    done_grant = 1'b0;
    walk_grant = 1'b0;
    tbl_write_grant = 1'b0;
    push = 1'b0;
    push_addr = done_addr;
    push_data = done_wdata;
    if (sweep_busy) begin
      push = 1'b0;
    end else if (done_req) begin
      done_grant = 1'b1;
      push = 1'b1;
    end else if (walk_req) begin
      walk_grant = 1'b1;
      push = 1'b1;
      push_addr = walk_addr;
      push_data = walk_wdata;
    end else if (close_write_grant) begin
      push = 1'b1;
      push_addr = close_target;
      push_data = {close_row[38:15], GROUP_CLOSED, close_row[7:0]};
    end else if (tbl_flow_req && tbl_write) begin
      tbl_write_grant = 1'b1;
      push = 1'b1;
      push_addr = tbl_addr;
      push_data = tbl_wdata;
    end
  end

  assign close_write_grant = close_write_req & ~sweep_busy & ~walk_req;
  assign commit_block = close_write_grant;
  assign tbl_grant = tbl_read_grant | tbl_write_grant;
  assign tbl_row_write = tbl_write_grant;

  // The entry written to the macro in this cycle is no longer replaced
  always_comb begin
    kept_valid = queue_drain ? {1'b0, queue_valid[1]} : queue_valid;
    kept_addr = queue_drain ? {queue_addr[1], queue_addr[1]} : queue_addr;
    kept_data = queue_drain ? {queue_data[1], queue_data[1]} : queue_data;
    for (int k = 0; k < 2; k++) begin
      push_match[k] = kept_valid[k] & (kept_addr[k] == push_addr);
    end
    push_index = (|push_match) ? push_match[1] : kept_valid[0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid <= '0;
    end else begin
      queue_valid <= kept_valid;
      if (push) begin
        queue_valid[push_index] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    queue_addr <= kept_addr;
    queue_data <= kept_data;
    if (push) begin
      queue_addr[push_index] <= push_addr;
      queue_data[push_index] <= push_data;
    end
  end

  rxe_sram_2048x39 u_flow_table (
    .clk(clk),
    .ce(ce),
    .we(we),
    .addr(addr),
    .wdata(wdata),
    .rdata(rdata),
    .bist_active(bist_active),
    .bist_read(bist_read),
    .bist_write(bist_write),
    .bist_addr(bist_addr),
    .bist_value(bist_value),
    .bist_inject(bist_inject),
    .bist_fail(bist_fail)
  );

  // Read data
  // Each reader has its own register, loaded in the cycle the word leaves the macro. A queued write of the
  // row is taken instead, found in the cycle of the read.
  logic read_lookup;
  logic read_close;
  logic read_tbl;
  logic [1:0] read_match;
  logic forward_valid;
  logic [38:0] forward_data;
  logic [38:0] read_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_lookup <= 1'b0;
      read_close <= 1'b0;
      read_tbl <= 1'b0;
    end else begin
      read_lookup <= lookup_grant;
      read_close <= close_read_grant;
      read_tbl <= tbl_read_grant;
    end
  end

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      read_match[k] = queue_valid[k] & (queue_addr[k] == addr);
    end
  end

  always_ff @(posedge clk) begin
    if (ce && !we) begin
      forward_valid <= |read_match;
      forward_data <= read_match[1] ? queue_data[1] : queue_data[0];
    end
  end

  assign read_data = forward_valid ? forward_data : rdata;

  always_ff @(posedge clk) begin
    if (read_lookup) begin
      row <= read_data;
    end
    if (read_close) begin
      close_row <= read_data;
    end
  end

  assign write_event = push;
  assign write_flow = push_addr;
  assign close_writing = close_state == CLOSE_WRITE;

  // Sweep
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_busy <= 1'b1;
      sweep_count <= '0;
    end else if (sweep_busy) begin
      sweep_count <= sweep_count + 12'd1;
      if (sweep_count == 12'd2047) begin
        sweep_busy <= 1'b0;
      end
    end else if (sweep_req) begin
      sweep_busy <= 1'b1;
      sweep_count <= '0;
    end
  end

  // Flush requests
  // A flush of all flows walks the whole table through the closing engine.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_pending <= 1'b0;
      flush_pending_all <= 1'b0;
      flush_pending_flow <= '0;
    end else if (flush_req) begin
      flush_pending <= 1'b1;
      flush_pending_all <= flush_all;
      flush_pending_flow <= flush_all ? 11'd0 : flush_flow;
    end else if (close_state == CLOSE_IDLE && !close_req && !age_req && flush_pending) begin
      flush_pending <= 1'b0;
    end
  end

  // Closing engine
  // The row is read, then written back with group 127. A write to the same row in between starts it again,
  // because the write-back of a done chunk can pass the closing on the port.
  assign close_ack = close_state == CLOSE_IDLE && close_req;
  assign age_ack = close_state == CLOSE_IDLE && !close_req && age_req;
  assign closing = close_state != CLOSE_IDLE;
  assign closing_flow = close_target;
  // The records are cancelled in the cycle after the write, which takes no lookup and writes no record,
  // because the cancel uses the records' flow compare and their sequence write
  assign cancel_valid = close_state == CLOSE_CANCEL;
  assign cancel_flow = close_target;
  assign cancel_offset = close_row[38:15];

  // Held chunks of the flow are released also when the row was closed already
  assign release_valid = close_write_grant | (close_state == CLOSE_DECIDE && !close_dirty && !(write_event && write_flow == close_target) && close_row[14:8] == GROUP_CLOSED);
  assign release_flow = close_target;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      close_state <= CLOSE_IDLE;
      close_all <= 1'b0;
      close_target <= '0;
      close_dirty <= 1'b0;
    end else begin
      case (close_state)
        CLOSE_IDLE: begin
          close_dirty <= 1'b0;
          if (close_req) begin
            close_state <= CLOSE_READ;
            close_all <= 1'b0;
            close_target <= close_flow;
          end else if (age_req) begin
            close_state <= CLOSE_READ;
            close_all <= 1'b0;
            close_target <= age_flow;
          end else if (flush_pending) begin
            close_state <= CLOSE_READ;
            close_all <= flush_pending_all;
            close_target <= flush_pending_flow;
          end
        end
        CLOSE_READ: begin
          close_dirty <= close_read_grant & write_event & (write_flow == close_target);
          if (close_read_grant) begin
            close_state <= CLOSE_WAIT;
          end
        end
        CLOSE_WAIT: begin
          close_dirty <= close_dirty | (write_event && write_flow == close_target);
          close_state <= CLOSE_DECIDE;
        end
        CLOSE_DECIDE: begin
          if (close_dirty || (write_event && write_flow == close_target)) begin
            close_state <= CLOSE_READ;
          end else if (close_row[14:8] == GROUP_CLOSED) begin
            close_state <= close_all && close_target != 11'd2047 ? CLOSE_READ : CLOSE_IDLE;
            close_target <= close_target + 11'd1;
          end else begin
            close_state <= CLOSE_WRITE;
          end
        end
        CLOSE_WRITE: begin
          if (close_write_grant) begin
            close_state <= CLOSE_CANCEL;
          end else if (write_event && write_flow == close_target) begin
            close_state <= CLOSE_READ;
          end
        end
        CLOSE_CANCEL: begin
          if (cancel_in_flight) begin
            close_state <= close_all && close_target != 11'd2047 ? CLOSE_READ : CLOSE_IDLE;
            close_target <= close_target + 11'd1;
          end else begin
            close_state <= CLOSE_LOST;
          end
        end
        CLOSE_LOST: begin
          if (lost_ready) begin
            close_state <= close_all && close_target != 11'd2047 ? CLOSE_READ : CLOSE_IDLE;
            close_target <= close_target + 11'd1;
          end
        end
        default: begin
          close_state <= CLOSE_IDLE;
        end
      endcase
    end
  end

  // Lost record
  // Sent here when nothing of the flow is in flight. Otherwise the done event of its last cancelled chunk
  // sends it.
  assign lost_valid = close_state == CLOSE_LOST;
  assign lost_flow = close_target;
  assign lost_offset = close_row[38:15];

  assign flush_running = flush_pending | (closing & close_all);
  assign busy = sweep_busy | closing | flush_pending | tbl_busy | tbl_ack | tbl_blank | read_lookup | read_close | read_tbl | (queue_valid != 2'd0);

  // Register access
  logic [127:0][7:0] group_table;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tbl_blank <= 1'b0;
      tbl_busy <= 1'b0;
      tbl_ack <= 1'b0;
    end else begin
      tbl_blank <= tbl_ack;
      tbl_ack <= 1'b0;
      if (tbl_req && tbl_sel && !tbl_blank && !tbl_busy && !tbl_ack) begin
        tbl_ack <= 1'b1;
      end
      if (tbl_grant && tbl_write) begin
        tbl_ack <= 1'b1;
      end
      if (tbl_grant && !tbl_write) begin
        tbl_busy <= 1'b1;
      end
      if (read_tbl) begin
        tbl_busy <= 1'b0;
        tbl_ack <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tbl_req && tbl_sel && tbl_write && !tbl_blank && !tbl_busy && !tbl_ack) begin
      group_table[tbl_addr[6:0]] <= tbl_wdata[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (tbl_req && tbl_sel && !tbl_blank && !tbl_busy && !tbl_ack) begin
      tbl_rdata <= {31'd0, group_table[tbl_addr[6:0]]};
    end else if (read_tbl) begin
      tbl_rdata <= read_data;
    end
  end

  assign group_start = group_table[group_index];

endmodule
