// Upstream events of the four partitions: unused bits, READ pairs and STATUS answers
module rxe_event_monitor (
  input logic core_clk,
  input logic [3:0] rst_n,
  input logic [3:0] dn_valid,
  input logic [3:0][2:0] dn_op,
  input logic [3:0] up_valid,
  input logic [3:0][31:0] up_data,
  input longint cycle
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [2:0] OP_READ = 3'd4;
  localparam logic [2:0] OP_STATUS = 3'd6;

  localparam int MAX_ERRORS = 20;

  int errors = 0;
  int events = 0;
  int reads [4] = '{0, 0, 0, 0};
  int statuses [4] = '{0, 0, 0, 0};
  int read_events [4] = '{0, 0, 0, 0};
  int status_events [4] = '{0, 0, 0, 0};

  // Operations taken and not yet answered, and a low READ event whose high half is due next cycle
  int reads_owed [4] = '{0, 0, 0, 0};
  int statuses_owed [4] = '{0, 0, 0, 0};
  bit high_due [4] = '{0, 0, 0, 0};

  function automatic void event_error(string message);
    errors++;
    if (errors <= MAX_ERRORS) $display("[cycle %0d] EVENT ERROR %s", cycle, message);
  endfunction

  function automatic void unused_zero(int p, string kind, logic [31:0] data, logic [31:0] used);
    if ((data & ~used) != 32'h0)
      event_error($sformatf("%s of partition %0d with unused bits %08h set: 0x%08h", kind, p, data & ~used, data));
  endfunction

  always @(negedge core_clk) begin
    for (int p = 0; p < 4; p++) begin
      logic [31:0] data;
      bit read_high;
      bit was_due;

      if (rst_n[p] !== 1'b1) begin
        reads_owed[p] = 0;
        statuses_owed[p] = 0;
        high_due[p] = 1'b0;
        continue;
      end

      // Upstream
      data = up_data[p];
      read_high = up_valid[p] === 1'b1 && data[31:30] == 2'd3 && data[16];
      was_due = high_due[p];
      if (was_due && !read_high)
        event_error($sformatf("partition %0d sent no high READ event in the cycle after the low one", p));
      high_due[p] = 1'b0;
      if (up_valid[p] === 1'b1) begin
        events++;
        if ($isunknown(data)) begin
          event_error($sformatf("event of partition %0d with unknown bits: 0x%08h", p, data));
        end else begin
          case (data[31:30])
            2'd0: unused_zero(p, "MATCH", data, 32'hFFFF_E0FF);
            2'd1: unused_zero(p, "DONE", data, 32'hFC00_00FF);
            2'd2: begin
              if (!data[29]) begin
                unused_zero(p, data[0] ? "RELEASE" : "CREDIT", data, 32'hFE00_0001);
              end else begin
                unused_zero(p, "STATUS", data, 32'hE000_001F);
                status_events[p]++;
                if (statuses_owed[p] == 0)
                  event_error($sformatf("STATUS event of partition %0d with no STATUS owed (%0d taken, %0d events)", p,
                                        statuses[p], status_events[p]));
                else statuses_owed[p]--;
              end
            end
            default: begin
              unused_zero(p, "READ", data, 32'hC001_FFFF);
              read_events[p]++;
              if (!read_high) begin
                if (reads_owed[p] == 0)
                  event_error($sformatf("low READ event of partition %0d with no read owed (%0d reads taken, %0d READ events)",
                                        p, reads[p], read_events[p]));
                else reads_owed[p]--;
                high_due[p] = 1'b1;
              end else if (!was_due) begin
                event_error($sformatf("high READ event of partition %0d without its low one in the cycle before", p));
              end
            end
          endcase
        end
      end

      // Downstream, after the events, since no operation is answered in the cycle that it is taken
      if (dn_valid[p] === 1'b1) begin
        if (dn_op[p] === OP_READ) begin
          reads[p]++;
          reads_owed[p]++;
        end else if (dn_op[p] === OP_STATUS) begin
          statuses[p]++;
          statuses_owed[p]++;
        end
      end
    end
  end

  // Verdict, printed once the bench has finished; a run without table operations may pass only when none were needed
  function automatic void verdict(bit reads_needed, bit statuses_needed);
    int read_total;
    int status_total;
    read_total = 0;
    status_total = 0;
    for (int p = 0; p < 4; p++) begin
      read_total += reads[p];
      status_total += statuses[p];
      if (reads_owed[p] != 0 || statuses_owed[p] != 0 || high_due[p])
        event_error($sformatf("partition %0d left %0d reads and %0d STATUS operations unanswered%s", p, reads_owed[p],
                              statuses_owed[p], high_due[p] ? ", and a high READ event due" : ""));
    end
    $display("EVENTS per partition: reads %0d %0d %0d %0d, READ events %0d %0d %0d %0d, STATUS %0d %0d %0d %0d, STATUS events %0d %0d %0d %0d",
             reads[0], reads[1], reads[2], reads[3], read_events[0], read_events[1], read_events[2], read_events[3],
             statuses[0], statuses[1], statuses[2], statuses[3], status_events[0], status_events[1], status_events[2],
             status_events[3]);
    if (errors > 0)
      $display("EVENTS FAIL: %0d errors in %0d events", errors, events);
    else if (events == 0 || (reads_needed && read_total == 0) || (statuses_needed && status_total == 0))
      $display("EVENTS FAIL: %0d events, %0d table reads and %0d STATUS operations seen", events, read_total, status_total);
    else
      $display("EVENTS PASS: %0d events checked, %0d table reads and %0d STATUS operations answered once", events,
               read_total, status_total);
  endfunction

endmodule
