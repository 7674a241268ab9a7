// Core side of the register crossing and root clock gate of the AHB bridge branch.
// An access starts only on a request that rose after the bridge saw it low, and the acknowledge
// is held until the request falls. After a core reset the bridge raises core_ready only once the
// synchronized request has read low for sixteen cycles. The synchronizer reads low while it
// refills after the reset, and the wait keeps a request that was up all along from being taken
// for a new one.
module rxe_ahb_bridge (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic scan_en,
  input  logic fabric_rst_n,

  // Crossing from fabric_clk
  input  logic cross_req,
  input  logic [15:0] cross_addr,
  input  logic cross_write,
  input  logic [31:0] cross_wdata,
  output logic cross_ack,
  output logic [31:0] cross_rdata,
  output logic cross_error,
  output logic core_ready,

  // Branch clock and register access
  output logic regs_clk,
  input  logic regs_clock_request,
  output logic access_start,
  output logic [15:0] access_addr,
  output logic access_write,
  output logic [31:0] access_wdata,
  input  logic access_done,
  input  logic [31:0] access_rdata,
  input  logic access_error
);

  logic req_sync;
  logic fabric_up_sync;
  logic clock_enable;
  logic withdrawn;
  logic busy;
  logic [3:0] settle_count;

  // Synchronizers on the free-running clock
  rxe_sync u_req_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .async_in(cross_req),
    .sync_out(req_sync)
  );

  rxe_sync u_fabric_reset_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .async_in(fabric_rst_n),
    .sync_out(fabric_up_sync)
  );

  // Branch clock gate
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      clock_enable <= 1'b1;
    end else begin
      clock_enable <= req_sync | cross_ack | busy | ~core_ready | regs_clock_request;
    end
  end

  rxe_clock_gate u_clock_gate (
    .clk(core_clk),
    .enable(clock_enable),
    .test_enable(scan_en),
    .gated_clk(regs_clk)
  );

  // Handshake. The bridge is idle only after it has seen the request low, so a request that is
  // high in the idle state always rose after a low.
  always_ff @(posedge regs_clk) begin
    if (!core_rst_n) begin
      core_ready <= 1'b0;
      settle_count <= '0;
      withdrawn <= 1'b0;
      busy <= 1'b0;
      cross_ack <= 1'b0;
      access_start <= 1'b0;
      access_addr <= '0;
      access_write <= 1'b0;
      access_wdata <= '0;
    end else begin
      access_start <= 1'b0;
      if (!core_ready) begin
        if (req_sync) begin
          settle_count <= '0;
        end else if (settle_count == 4'd15) begin
          core_ready <= 1'b1;
        end else begin
          settle_count <= settle_count + 4'd1;
        end
      end else if (busy) begin
        // A request that falls before the acknowledge was dropped by a fabric reset
        if (!req_sync) begin
          withdrawn <= 1'b1;
        end
        if (access_done) begin
          busy <= 1'b0;
          cross_ack <= req_sync & ~withdrawn;
        end
      end else if (cross_ack) begin
        if (!req_sync) begin
          cross_ack <= 1'b0;
        end
      end else if (req_sync && fabric_up_sync) begin
        // Starting only while the fabric side is out of reset leaves two fabric cycles between a
        // fabric reset and the clearing of the held fields.
        withdrawn <= 1'b0;
        busy <= 1'b1;
        access_start <= 1'b1;
        access_addr <= cross_addr;
        access_write <= cross_write;
        access_wdata <= cross_wdata;
      end
    end
  end

  // The response has no reset of its own. The fabric side may still sample it for a few cycles
  // after a core reset drops the acknowledge, so it is cleared late in the settling time instead.
  always_ff @(posedge regs_clk) begin
    if (busy && access_done) begin
      cross_rdata <= access_rdata;
      cross_error <= access_error;
    end else if (!core_ready && settle_count == 4'd8) begin
      cross_rdata <= '0;
      cross_error <= 1'b0;
    end
  end

endmodule
