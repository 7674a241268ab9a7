// AHB-Lite slave on fabric_clk and the fabric side of the register crossing.
// Every transfer gets at least one wait state. A word access is held in flops and handed to the
// core side by a four-phase request and acknowledge, and the response comes back with the
// acknowledge. Other sizes, an access while the core is in reset and an access cut by a core
// reset end in a two-cycle ERROR response, and after a core reset the slave waits for core_ready.
module rxe_ahb_slave (
  input  logic fabric_clk,
  input  logic fabric_rst_n,
  input  logic core_rst_n,

  // AHB-Lite
  input  logic ahb_hsel,
  input  logic [17:0] ahb_haddr,
  input  logic [1:0] ahb_htrans,
  input  logic ahb_hwrite,
  input  logic [2:0] ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic ahb_hready,
  output logic ahb_hreadyout,
  output logic ahb_hresp,
  output logic [31:0] ahb_hrdata,

  // Crossing to core_clk
  output logic cross_req,
  output logic [15:0] cross_addr,
  output logic cross_write,
  output logic [31:0] cross_wdata,
  input  logic cross_ack,
  input  logic [31:0] cross_rdata,
  input  logic cross_error,
  input  logic core_ready
);

  typedef enum logic [2:0] {
    IDLE,
    DATA,
    WAIT,
    REQUEST,
    ERROR_FIRST,
    ERROR_LAST
  } state_t;

  state_t state;
  logic address_phase;
  logic bad_access;
  logic held_bad;
  logic reset_pending;
  logic reset_taken;
  logic ack_sync;
  logic core_ready_sync;
  logic core_up_sync;

  // Synchronizers
  rxe_sync u_ack_sync (
    .clk(fabric_clk),
    .rst_n(fabric_rst_n),
    .async_in(cross_ack),
    .sync_out(ack_sync)
  );

  rxe_sync u_core_ready_sync (
    .clk(fabric_clk),
    .rst_n(fabric_rst_n),
    .async_in(core_ready),
    .sync_out(core_ready_sync)
  );

  rxe_sync u_core_reset_sync (
    .clk(fabric_clk),
    .rst_n(fabric_rst_n),
    .async_in(core_rst_n),
    .sync_out(core_up_sync)
  );

  // Address phase decode: NONSEQ or SEQ
  assign address_phase = ahb_hsel & ahb_hready & ((ahb_htrans == 2'b10) | (ahb_htrans == 2'b11));
  assign bad_access = (ahb_hsize != 3'd2) | (ahb_haddr[1:0] != 2'b00);

  // Held request fields change only while the request is low. A fabric reset drops the request
  // one cycle before it clears them, so the core never samples a half-cleared access, and keeps
  // the fields of a transfer taken in the last reset cycles.
  always_ff @(posedge fabric_clk) begin
    if (!cross_req) begin
      if (address_phase) begin
        cross_addr <= ahb_haddr[17:2];
        cross_write <= ahb_hwrite;
        held_bad <= bad_access;
      end else if (!fabric_rst_n && !reset_pending) begin
        cross_addr <= '0;
        cross_write <= 1'b0;
        held_bad <= 1'b0;
      end
      if (state == DATA) begin
        cross_wdata <= ahb_hwdata;
      end else if (!fabric_rst_n) begin
        cross_wdata <= '0;
      end
    end
  end

  // Transfer state. A transfer whose address phase falls in the last two reset cycles, which
  // the reset synchronizer's lag allows, is held in wait states and carried out once the reset
  // ends. We hold it with a two-stage shift rather than a flop that waits for ahb_hready, because
  // on a single-slave bus ahb_hready is our own ahb_hreadyout, and a power-up value of that flop
  // would keep both stuck through the reset.
  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      state <= IDLE;
      cross_req <= 1'b0;
      ahb_hresp <= 1'b0;
      ahb_hrdata <= '0;
      reset_taken <= address_phase;
      reset_pending <= address_phase | reset_taken;
      ahb_hreadyout <= ~(address_phase | reset_taken);
    end else begin
      reset_taken <= 1'b0;
      reset_pending <= 1'b0;
      case (state)
        IDLE, ERROR_LAST: begin
          if (reset_pending) begin
            state <= held_bad ? ERROR_FIRST : DATA;
            ahb_hreadyout <= 1'b0;
            ahb_hresp <= held_bad;
          end else if (address_phase) begin
            state <= bad_access ? ERROR_FIRST : DATA;
            ahb_hreadyout <= 1'b0;
            ahb_hresp <= bad_access;
          end else begin
            state <= IDLE;
            ahb_hreadyout <= 1'b1;
            ahb_hresp <= 1'b0;
          end
        end

        DATA: begin
          state <= WAIT;
        end

        // Wait for the previous acknowledge to fall and for the core side to be ready. The
        // synchronizers read their reset value in the first two cycles after a fabric reset, and
        // no access reaches this state before the third.
        WAIT: begin
          if (!ack_sync) begin
            if (!core_up_sync) begin
              state <= ERROR_FIRST;
              ahb_hresp <= 1'b1;
            end else if (core_ready_sync) begin
              state <= REQUEST;
              cross_req <= 1'b1;
            end
          end
        end

        REQUEST: begin
          if (ack_sync) begin
            cross_req <= 1'b0;
            if (cross_error) begin
              state <= ERROR_FIRST;
              ahb_hresp <= 1'b1;
            end else begin
              state <= IDLE;
              ahb_hreadyout <= 1'b1;
              if (!cross_write) begin
                ahb_hrdata <= cross_rdata;
              end
            end
          end else if (!core_up_sync || !core_ready_sync) begin
            cross_req <= 1'b0;
            state <= ERROR_FIRST;
            ahb_hresp <= 1'b1;
          end
        end

        ERROR_FIRST: begin
          state <= ERROR_LAST;
          ahb_hreadyout <= 1'b1;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
