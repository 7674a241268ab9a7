// Chunk buffer of the partition and the line registers of its contexts
//
// Each context owns RING_ROWS rows of the 256x128 buffer as a ring, and a chunk starts at the
// row after the last row of the chunk before it. The first beat of a row waits in the context's
// staging register for the second, so that rows are written whole. Each context keeps up to two
// 8-byte halves ahead of its scan, fetched in scan order from the buffer or, while the row is
// still open, from staging, up to the half that the final beat names as the last (none if skip
// lies past the last byte). The next chunk may arrive while the last two rows of the chunk before
// it are still being fetched, and it is fetched once that chunk is done.
// Row writes win the buffer port, and reads go lowest context first.
module rxe_scan_chunk_buffer
  import rxe_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // beats from the downstream bus
  input  logic beat_valid,
  input  logic beat_first,
  input  logic beat_final,
  input  logic [$clog2(PIPES*CONTEXTS)-1:0] beat_line,
  input  logic [4:0] beat_skip_half,
  input  logic [4:0] beat_last_half,
  input  logic beat_empty,
  input  logic [63:0] beat_data,

  // line registers
  output logic [PIPES*CONTEXTS-1:0] line_valid,
  output logic [PIPES*CONTEXTS-1:0][63:0] line_data,
  input  logic [PIPES*CONTEXTS-1:0] line_pop,
  output logic [PIPES*CONTEXTS-1:0] fill_done,
  output logic [PIPES*CONTEXTS-1:0] last_rows_left,

  // memory test
  input  logic bist_active,
  input  logic bist_read,
  input  logic bist_write,
  input  logic [7:0] bist_addr,
  input  logic bist_value,
  input  logic bist_inject,
  output logic bist_fail,

  output logic busy
);

  localparam int LINES = PIPES * CONTEXTS;
  localparam int LINE_BITS = $clog2(LINES);

  function automatic logic [7:0] buffer_row(input logic [LINE_BITS-1:0] line, input logic [3:0] row);
    buffer_row = 8'(int'(line) * RING_ROWS + int'(row));
  endfunction

  // Per-context fill state
  // The write side follows the chunk whose beats come in, the fetch side the chunk being read.
  // They differ only while a next chunk has come in behind one that is still being fetched.
  logic [LINES-1:0][5:0] beats;
  logic [LINES-1:0][3:0] write_base;
  logic [LINES-1:0][3:0] fetch_base;
  logic [LINES-1:0] apart;
  logic [LINES-1:0][4:0] next_skip;
  logic [LINES-1:0][4:0] next_end;
  logic [LINES-1:0] next_known;
  logic [LINES-1:0] next_empty;
  logic [LINES-1:0] last_rows_sent;
  logic [LINES-1:0] last_rows_now;
  logic [LINES-1:0] filling;
  logic [LINES-1:0][4:0] fill_half;
  logic [LINES-1:0][4:0] fill_end;
  logic [LINES-1:0] fill_known;
  logic [LINES-1:0] fetching;
  logic [LINES-1:0][63:0] staged;
  logic [LINES-1:0][1:0][63:0] line_word;
  logic [LINES-1:0][1:0] held;
  logic [LINES-1:0] put_select;
  logic [LINES-1:0] take_select;

  // Beat placement
  // A final beat that opens a row writes it at once, so the row never waits in staging for a
  // next chunk's first beat.
  logic [4:0] beat_half;
  logic [3:0] beat_base;
  logic row_write;
  logic [LINES-1:0] beat_here;
  logic [LINES-1:0] first_here;
  logic [LINES-1:0] first_load;
  logic [LINES-1:0] next_load;
  logic [LINES-1:0] final_fetch;
  logic [LINES-1:0] final_next;
  logic [LINES-1:0] empty_done;

  assign beat_half = beat_first ? 5'd0 : beats[beat_line][4:0];
  assign beat_base = beat_first ? write_base[beat_line] + 4'(beats[beat_line][5:1]) + 4'(beats[beat_line][0])
                                : write_base[beat_line];
  assign row_write = beat_valid && (beat_half[0] || beat_final);

  always_comb begin
    for (int k = 0; k < LINES; k++) begin
      beat_here[k] = beat_valid && (beat_line == LINE_BITS'(k));
      first_here[k] = beat_here[k] && beat_first;
      first_load[k] = first_here[k] && !filling[k] && !apart[k];
      next_load[k] = apart[k] && !filling[k];
      final_next[k] = beat_here[k] && beat_final && (first_here[k] ? !first_load[k] : (apart[k] && !next_load[k]));
      final_fetch[k] = beat_here[k] && beat_final && !final_next[k];
      empty_done[k] = (final_fetch[k] && beat_empty) || (next_load[k] && next_known[k] && next_empty[k]);
    end
  end

  // Fetch candidates
  logic [LINES-1:0] in_staging;
  logic [LINES-1:0] in_buffer;
  logic [LINES-1:0] fetch_ready;
  logic [LINES-1:0] copy;
  logic [LINES-1:0] copy_q;
  logic [LINES-1:0] request;
  logic [LINES-1:0] request_q;
  logic grant_valid;
  logic [LINE_BITS-1:0] grant_line;
  logic [LINES-1:0] fetch_last;

  always_comb begin
    for (int k = 0; k < LINES; k++) begin
      in_staging[k] = !apart[k] && !fill_half[k][0] && (({1'b0, fill_half[k]} + 6'd1) == beats[k])
                      && !(fill_known[k] && (fill_half[k] == fill_end[k]));
      in_buffer[k] = apart[k] || (({1'b0, fill_half[k]} < beats[k]) && !in_staging[k]);
      fetch_ready[k] = filling[k] && !fetching[k] && !held[k][put_select[k]];
      copy[k] = copy_q[k];
      request[k] = fetch_ready[k] && in_buffer[k] && !copy[k];
      fetch_last[k] = fill_known[k] && (fill_half[k] == fill_end[k]);
    end
  end

  // Requests and staging copies wait a cycle in flops to shorten these paths. A context granted
  // in the cycle before still shows its old request, so its fetching flag masks it, and a context
  // makes no request in the cycle of its copy. A copy stays valid for a cycle, because the beat
  // after a staged half ends the row and leaves staging alone.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_q <= '0;
      copy_q <= '0;
    end else begin
      request_q <= request;
      copy_q <= fetch_ready & in_staging & ~copy;
    end
  end

  // The lowest waiting context wins unless a row write takes the port next cycle
  logic [LINES-1:0] eligible;
  logic [LINES-1:0] grant_lowest;
  logic grant_any;

  assign eligible = request_q & ~fetching;
  assign grant_lowest = eligible & (~eligible + LINES'(1));
  assign grant_any = |eligible;
  assign grant_valid = grant_any && !row_write;

  always_comb begin
    grant_line = '0;
    for (int k = 0; k < LINES; k++) begin
      grant_line = grant_line | (grant_lowest[k] ? LINE_BITS'(k) : '0);
    end
  end

  // Buffer port, one cycle after the decision
  logic write_valid;
  logic [7:0] write_row;
  logic [63:0] write_high;
  logic [LINE_BITS-1:0] write_line;
  logic read_valid;
  logic [7:0] read_row;
  logic [LINE_BITS-1:0] read_line;
  logic read_half;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      write_valid <= row_write;
      read_valid <= grant_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (row_write) begin
      write_row <= buffer_row(beat_line, beat_base + beat_half[4:1]);
      write_high <= beat_data;
      write_line <= beat_line;
    end
  end

  always_ff @(posedge clk) begin
    if (grant_any) begin
      read_row <= buffer_row(grant_line, fetch_base[grant_line] + fill_half[grant_line][4:1]);
      read_line <= grant_line;
      read_half <= fill_half[grant_line][0];
    end
  end

  logic [127:0] buffer_rdata;

  // The row's low half is still in staging here, because a new row start of the same context
  // reaches staging at the end of this cycle at the earliest.
  rxe_sram_256x128 u_buffer (
    .clk(clk),
    .ce(write_valid || read_valid),
    .we(write_valid),
    .addr(write_valid ? write_row : read_row),
    .wdata({write_high, staged[write_line]}),
    .rdata(buffer_rdata),
    .bist_active(bist_active),
    .bist_read(bist_read),
    .bist_write(bist_write),
    .bist_addr(bist_addr),
    .bist_value(bist_value),
    .bist_inject(bist_inject),
    .bist_fail(bist_fail)
  );

  // Read return
  logic return_valid;
  logic [LINE_BITS-1:0] return_line;
  logic return_half;
  logic [127:0] return_row;
  logic load_valid;
  logic [LINE_BITS-1:0] load_line;
  logic load_half;
  logic [63:0] load_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= 1'b0;
      load_valid <= 1'b0;
    end else begin
      return_valid <= read_valid;
      load_valid <= return_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      return_line <= read_line;
      return_half <= read_half;
    end
  end

  always_ff @(posedge clk) begin
    if (return_valid) begin
      return_row <= buffer_rdata;
      load_line <= return_line;
      load_half <= return_half;
    end
  end

  assign load_data = load_half ? return_row[127:64] : return_row[63:0];

  // Fill control
  logic [LINES-1:0] fetch_issue;
  logic [LINES-1:0] fill_load;

  always_comb begin
    for (int k = 0; k < LINES; k++) begin
      fetch_issue[k] = copy[k] || (grant_valid && grant_lowest[k]);
      fill_load[k] = copy[k] || (load_valid && (load_line == LINE_BITS'(k)));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filling <= '0;
      fetching <= '0;
      held <= '0;
      put_select <= '0;
      take_select <= '0;
      fill_done <= '0;
      last_rows_left <= '0;
      apart <= '0;
      last_rows_sent <= '0;
    end else begin
      for (int k = 0; k < LINES; k++) begin
        if (empty_done[k]) begin
          filling[k] <= 1'b0;
        end else if (first_load[k] || next_load[k]) begin
          filling[k] <= 1'b1;
        end else if (fetch_issue[k] && fetch_last[k]) begin
          filling[k] <= 1'b0;
        end

        if (next_load[k]) begin
          apart[k] <= 1'b0;
        end else if (first_here[k] && !first_load[k]) begin
          apart[k] <= 1'b1;
        end

        if (first_load[k] || next_load[k]) begin
          last_rows_sent[k] <= 1'b0;
        end else if (last_rows_now[k]) begin
          last_rows_sent[k] <= 1'b1;
        end
        last_rows_left[k] <= last_rows_now[k];

        if (grant_valid && grant_lowest[k]) begin
          fetching[k] <= 1'b1;
        end else if (load_valid && (load_line == LINE_BITS'(k))) begin
          fetching[k] <= 1'b0;
        end

        if (fill_load[k]) begin
          held[k][put_select[k]] <= 1'b1;
          put_select[k] <= !put_select[k];
        end
        if (line_pop[k]) begin
          held[k][take_select[k]] <= 1'b0;
          take_select[k] <= !take_select[k];
        end

        fill_done[k] <= (fetch_issue[k] && fetch_last[k]) || empty_done[k];
      end
    end
  end

  // The ring position is reset, so that the first chunk's rows are known in four-state simulation
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beats <= '0;
      write_base <= '0;
    end else begin
      for (int k = 0; k < LINES; k++) begin
        if (beat_here[k]) begin
          beats[k] <= beat_first ? 6'd1 : beats[k] + 6'd1;
          write_base[k] <= beat_base;
        end
      end
    end
  end

  // Every row of the chunk but its last two has been read, so a next chunk of up to RING_ROWS - 2
  // rows fits beside those rows. The top holds the beats of a longer one that fall on them until
  // the chunk's final half has been fetched.
  always_comb begin
    for (int k = 0; k < LINES; k++) begin
      last_rows_now[k] = empty_done[k]
                    || (!last_rows_sent[k] && !first_load[k] && !next_load[k]
                        && ((filling[k] && fill_known[k] && ((fill_end[k][4:1] - fill_half[k][4:1]) <= 4'd1))
                            || (fetch_issue[k] && fetch_last[k])));
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < LINES; k++) begin
      if (beat_here[k]) begin
        if (!beat_half[0]) begin
          staged[k] <= beat_data;
        end
      end

      if (first_load[k]) begin
        fill_half[k] <= beat_skip_half;
        fetch_base[k] <= beat_base;
      end else if (next_load[k]) begin
        fill_half[k] <= next_skip[k];
        fetch_base[k] <= write_base[k];
      end else if (fetch_issue[k]) begin
        fill_half[k] <= fill_half[k] + 5'd1;
      end

      if (final_fetch[k]) begin
        fill_end[k] <= beat_last_half;
        fill_known[k] <= 1'b1;
      end else if (first_load[k]) begin
        fill_known[k] <= 1'b0;
      end else if (next_load[k]) begin
        fill_end[k] <= next_end[k];
        fill_known[k] <= next_known[k];
      end

      if (first_here[k]) begin
        next_skip[k] <= beat_skip_half;
      end
      if (final_next[k]) begin
        next_end[k] <= beat_last_half;
        next_known[k] <= 1'b1;
        next_empty[k] <= beat_empty;
      end else if (first_here[k]) begin
        next_known[k] <= 1'b0;
      end

      if (fill_load[k]) begin
        line_word[k][put_select[k]] <= copy[k] ? staged[k] : load_data;
      end
    end
  end

  always_comb begin
    for (int k = 0; k < LINES; k++) begin
      line_valid[k] = held[k][take_select[k]];
      line_data[k] = line_word[k][take_select[k]];
    end
  end

  assign busy = |{filling, fetching, fill_done, write_valid, read_valid, return_valid, load_valid};

endmodule
