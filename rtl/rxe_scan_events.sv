// Upstream event queues of the partition
//
// Each pipe pushes up to two events a cycle into its own queue, in the order they must leave.
// One event a cycle leaves from the queue heads, the pipes taking turns, and only while the
// registered up_ready is high. The queues report their free entries so that the pipes issue
// no turn whose events would not fit. A table read's answer passes beside the queues, ahead of
// them and whatever up_ready is, because the top takes READ events beside its own queues.
module rxe_scan_events
  import rxe_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic [PIPES-1:0][1:0] push,
  input  logic [PIPES-1:0] answer,
  input  logic [PIPES-1:0][31:0] push_first,
  input  logic [PIPES-1:0][31:0] push_second,
  output logic [PIPES-1:0][3:0] space,

  input  logic up_ready,
  output logic up_valid,
  output logic [31:0] up_data,

  output logic busy
);

  localparam int DEPTH = 8;
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int PIPE_BITS = $clog2(PIPES);

  logic [PIPES-1:0][DEPTH-1:0][31:0] entries;
  logic [PIPES-1:0][POINTER_BITS-1:0] write_pointer;
  logic [PIPES-1:0][POINTER_BITS-1:0] read_pointer;
  logic [PIPES-1:0][3:0] count;
  logic [PIPES-1:0] pop;
  logic ready_q;
  logic [PIPE_BITS-1:0] last_served;
  logic [PIPE_BITS-1:0] serve;
  logic serve_valid;
  logic answer_valid;
  logic answering;
  logic [15:0] answer_low;
  logic [15:0] answer_high_next;
  logic answer_high_valid;
  logic [15:0] answer_high;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= up_ready;
    end
  end

  // The pipe after the one served last goes first. The index wraps because PIPES is a power of two.
  always_comb begin
    serve = last_served;
    serve_valid = 1'b0;
    for (int i = PIPES; i >= 1; i--) begin
      if (count[last_served + PIPE_BITS'(i)] != 4'd0) begin
        serve = last_served + PIPE_BITS'(i);
        serve_valid = ready_q;
      end
    end
  end

  // An answer takes the output register, so the queue head picked in that cycle stays
  always_comb begin
    pop = '0;
    pop[serve] = serve_valid & ~answering;
  end

  // Table read answer
  // One read is in flight at a time, because the registers wait for its answer before the next access.
  assign answering = answer_valid | answer_high_valid;

  always_comb begin
    answer_valid = |answer;
    answer_low = '0;
    answer_high_next = '0;
    for (int p = 0; p < PIPES; p++) begin
      answer_low = answer_low | ({16{answer[p]}} & push_first[p][15:0]);
      answer_high_next = answer_high_next | ({16{answer[p]}} & push_second[p][15:0]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_high_valid <= 1'b0;
    end else begin
      answer_high_valid <= answer_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (answer_valid) begin
      answer_high <= answer_high_next;
    end
  end

  // Queue storage
  always_ff @(posedge clk) begin
    for (int p = 0; p < PIPES; p++) begin
      for (int e = 0; e < DEPTH; e++) begin
        if ((push[p] != 2'd0) && (write_pointer[p] == POINTER_BITS'(e))) begin
          entries[p][e] <= push_first[p];
        end else if ((push[p] == 2'd2) && (write_pointer[p] + 1'b1 == POINTER_BITS'(e))) begin
          entries[p][e] <= push_second[p];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      for (int p = 0; p < PIPES; p++) begin
        write_pointer[p] <= write_pointer[p] + POINTER_BITS'(push[p]);
        read_pointer[p] <= read_pointer[p] + POINTER_BITS'(pop[p]);
        count[p] <= count[p] + 4'(push[p]) - 4'(pop[p]);
      end
    end
  end

  always_comb begin
    for (int p = 0; p < PIPES; p++) begin
      space[p] = 4'(DEPTH) - count[p];
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      up_valid <= 1'b0;
      last_served <= '0;
    end else begin
      up_valid <= serve_valid | answering;
      if (serve_valid && !answering) begin
        last_served <= serve;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (answer_valid) begin
      up_data <= {EV_READ, 13'd0, 1'b0, answer_low};
    end else if (answer_high_valid) begin
      up_data <= {EV_READ, 13'd0, 1'b1, answer_high};
    end else if (serve_valid) begin
      up_data <= entries[serve][read_pointer[serve]];
    end
  end

  assign busy = up_valid || answering || (count != '0);

endmodule
