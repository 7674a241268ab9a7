// Pinedale-RXE cluster top: four scan partitions and the shared logic
module rxe_cluster
  import rxe_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic fabric_clk,
  input  logic fabric_rst_n,

  // Ingress
  input  logic in_valid,
  output logic in_ready,
  input  logic [63:0] in_data,
  input  logic in_first,
  input  logic in_last,
  input  logic [2:0] in_bytes,
  input  logic [10:0] in_flow,
  input  logic [23:0] in_seq,

  // Egress
  output logic match_valid,
  input  logic match_ready,
  output logic [47:0] match_data,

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

  // Test
  input  logic scan_en,
  input  logic [11:0] scan_in,
  output logic [11:0] scan_out
);

  // Resets
  logic core_rst_sync_n;
  logic fabric_rst_sync_n;

  // Partition buses
  logic [PARTITIONS-1:0] dn_valid;
  logic [2:0] dn_op;
  logic [SLOT_BITS-1:0] dn_slot;
  logic [24:0] dn_aux;
  logic [63:0] dn_data;
  logic [PARTITIONS-1:0] wake;
  logic [PARTITIONS-1:0] up_valid;
  logic [PARTITIONS-1:0] up_ready;
  logic [PARTITIONS-1:0][31:0] up_data;

  // Core downstream requests
  logic [PARTITIONS-1:0] core_wake;
  logic core_dn_valid;
  logic [PARTITIONS-1:0] core_dn_parts;
  logic [2:0] core_dn_op;
  logic [SLOT_BITS-1:0] core_dn_slot;
  logic [24:0] core_dn_aux;
  logic [63:0] core_dn_data;
  logic core_dn_ready;

  // Register downstream requests
  logic mgmt_dn_valid;
  logic [PARTITIONS-1:0] mgmt_dn_part_mask;
  logic [2:0] mgmt_dn_op;
  logic [SLOT_BITS-1:0] mgmt_dn_slot;
  logic [24:0] mgmt_dn_aux;
  logic [63:0] mgmt_dn_data;
  logic mgmt_dn_ready;

  // BIST downstream requests
  logic bist_dn_valid;
  logic [PARTITIONS-1:0] bist_dn_part_mask;
  logic [2:0] bist_dn_op;
  logic [24:0] bist_dn_aux;
  logic bist_dn_ready;

  // Partition events for the registers and BIST
  logic mgmt_up_valid;
  logic [1:0] mgmt_up_part;
  logic [29:0] mgmt_up_data;
  logic [11:0] event_fill_unused;

  // Configuration and control
  logic cfg_spec_en;
  logic [PARTITIONS-1:0] cfg_part_enable;
  logic [15:0] cfg_age_limit;
  logic flush_req;
  logic flush_all;
  logic [10:0] flush_flow;
  logic flush_busy;
  logic sweep_busy;
  logic sweep_req;
  logic core_idle;

  // Flow and group table window
  logic tbl_req;
  logic tbl_write;
  logic tbl_sel;
  logic [10:0] tbl_addr;
  logic [38:0] tbl_wdata;
  logic tbl_ack;
  logic [38:0] tbl_rdata;

  // Event counters
  logic ev_chunk;
  logic ev_stale;
  logic ev_closed;
  logic ev_full;
  logic ev_aged;
  logic ev_spec_hit;
  logic ev_rescan;
  logic ev_match;

  // BIST of the top macros
  logic bist_quiesce;
  logic bist_active;
  logic bist_read;
  logic bist_write;
  logic [10:0] bist_addr;
  logic bist_value;
  logic bist_inject_en;
  logic [1:0] bist_inject_macro;
  logic [2:0] bist_fail;

  // BIST control and results
  logic bist_start;
  logic bist_inject;
  logic [4:0] bist_inject_select;
  logic bist_busy;
  logic bist_done;
  logic [22:0] bist_fail_bits;

  // AHB crossing
  logic cross_req;
  logic cross_ack;
  logic core_ready;
  logic [15:0] cross_addr;
  logic cross_write;
  logic [31:0] cross_wdata;
  logic [31:0] cross_rdata;
  logic cross_error;

  // Bridge to registers
  logic regs_clk;
  logic access_start;
  logic [15:0] access_addr;
  logic access_write;
  logic [31:0] access_wdata;
  logic access_done;
  logic [31:0] access_rdata;
  logic access_error;
  logic regs_clock_request;

  // Scan: each partition chain runs through u_scan0, u_scan1, u_scan3 and u_scan2 in turn, the order
  // of their places on the die. The top's own chains are stitched by the layout flow.
  logic [PARTITIONS-1:0][7:0] partition_scan;
  logic [3:0] top_scan_unused;

  assign scan_out = {4'd0, partition_scan[2]};
  assign top_scan_unused = scan_in[11:8];

  // Bit 29 tells a STATUS event from a READ event, and no other event reaches the registers
  assign event_fill_unused = mgmt_up_data[28:17];

  // Reset synchronizers
  rxe_reset_sync u_core_reset_sync (
    .clk(core_clk),
    .raw_rst_n(core_rst_n),
    .rst_n(core_rst_sync_n)
  );

  rxe_reset_sync u_fabric_reset_sync (
    .clk(fabric_clk),
    .raw_rst_n(fabric_rst_n),
    .rst_n(fabric_rst_sync_n)
  );

  // Dispatcher, gap handling and egress
  rxe_flow_core u_core (
    .core_clk(core_clk),
    .core_rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .in_first(in_first),
    .in_last(in_last),
    .in_bytes(in_bytes),
    .in_flow(in_flow),
    .in_seq(in_seq),
    .match_valid(match_valid),
    .match_ready(match_ready),
    .match_data(match_data),
    .up_valid(up_valid),
    .up_ready(up_ready),
    .up_data(up_data),
    .core_wake(core_wake),
    .core_dn_valid(core_dn_valid),
    .core_dn_parts(core_dn_parts),
    .core_dn_op(core_dn_op),
    .core_dn_slot(core_dn_slot),
    .core_dn_aux(core_dn_aux),
    .core_dn_data(core_dn_data),
    .core_dn_ready(core_dn_ready),
    .cfg_spec_en(cfg_spec_en),
    .cfg_part_enable(cfg_part_enable),
    .cfg_age_limit(cfg_age_limit),
    .flush_req(flush_req),
    .flush_all(flush_all),
    .flush_flow(flush_flow),
    .flush_busy(flush_busy),
    .sweep_busy(sweep_busy),
    .sweep_req(sweep_req),
    .core_idle(core_idle),
    .tbl_req(tbl_req),
    .tbl_write(tbl_write),
    .tbl_sel(tbl_sel),
    .tbl_addr(tbl_addr),
    .tbl_wdata(tbl_wdata),
    .tbl_ack(tbl_ack),
    .tbl_rdata(tbl_rdata),
    .ev_chunk(ev_chunk),
    .ev_stale(ev_stale),
    .ev_closed(ev_closed),
    .ev_full(ev_full),
    .ev_aged(ev_aged),
    .ev_spec_hit(ev_spec_hit),
    .ev_rescan(ev_rescan),
    .ev_match(ev_match),
    .mgmt_up_valid(mgmt_up_valid),
    .mgmt_up_part(mgmt_up_part),
    .mgmt_up_data(mgmt_up_data),
    .bist_quiesce(bist_quiesce),
    .bist_active(bist_active),
    .bist_read(bist_read),
    .bist_write(bist_write),
    .bist_addr(bist_addr),
    .bist_value(bist_value),
    .bist_inject_en(bist_inject_en),
    .bist_inject_macro(bist_inject_macro),
    .bist_fail(bist_fail)
  );

  // Downstream bus and wake
  rxe_downstream u_downstream (
    .core_clk(core_clk),
    .core_rst_n(core_rst_sync_n),
    .core_wake(core_wake),
    .core_dn_valid(core_dn_valid),
    .core_dn_parts(core_dn_parts),
    .core_dn_op(core_dn_op),
    .core_dn_slot(core_dn_slot),
    .core_dn_aux(core_dn_aux),
    .core_dn_data(core_dn_data),
    .core_dn_ready(core_dn_ready),
    .mgmt_dn_valid(mgmt_dn_valid),
    .mgmt_dn_part_mask(mgmt_dn_part_mask),
    .mgmt_dn_op(mgmt_dn_op),
    .mgmt_dn_slot(mgmt_dn_slot),
    .mgmt_dn_aux(mgmt_dn_aux),
    .mgmt_dn_data(mgmt_dn_data),
    .mgmt_dn_ready(mgmt_dn_ready),
    .bist_dn_valid(bist_dn_valid),
    .bist_dn_part_mask(bist_dn_part_mask),
    .bist_dn_op(bist_dn_op),
    .bist_dn_aux(bist_dn_aux),
    .bist_dn_ready(bist_dn_ready),
    .wake(wake),
    .dn_valid(dn_valid),
    .dn_op(dn_op),
    .dn_slot(dn_slot),
    .dn_aux(dn_aux),
    .dn_data(dn_data)
  );

  // AHB-Lite slave, fabric side of the crossing
  rxe_ahb_slave u_ahb_slave (
    .fabric_clk(fabric_clk),
    .fabric_rst_n(fabric_rst_sync_n),
    .core_rst_n(core_rst_sync_n),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .cross_req(cross_req),
    .cross_addr(cross_addr),
    .cross_write(cross_write),
    .cross_wdata(cross_wdata),
    .cross_ack(cross_ack),
    .cross_rdata(cross_rdata),
    .cross_error(cross_error),
    .core_ready(core_ready)
  );

  // Core side of the crossing
  rxe_ahb_bridge u_ahb_bridge (
    .core_clk(core_clk),
    .core_rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .fabric_rst_n(fabric_rst_sync_n),
    .cross_req(cross_req),
    .cross_addr(cross_addr),
    .cross_write(cross_write),
    .cross_wdata(cross_wdata),
    .cross_ack(cross_ack),
    .cross_rdata(cross_rdata),
    .cross_error(cross_error),
    .core_ready(core_ready),
    .regs_clk(regs_clk),
    .regs_clock_request(regs_clock_request),
    .access_start(access_start),
    .access_addr(access_addr),
    .access_write(access_write),
    .access_wdata(access_wdata),
    .access_done(access_done),
    .access_rdata(access_rdata),
    .access_error(access_error)
  );

  // Register map and table windows
  rxe_regs u_regs (
    .core_clk(core_clk),
    .regs_clk(regs_clk),
    .core_rst_n(core_rst_sync_n),
    .clock_request(regs_clock_request),
    .access_start(access_start),
    .access_addr(access_addr),
    .access_write(access_write),
    .access_wdata(access_wdata),
    .access_done(access_done),
    .access_rdata(access_rdata),
    .access_error(access_error),
    .cfg_spec_en(cfg_spec_en),
    .cfg_part_enable(cfg_part_enable),
    .cfg_age_limit(cfg_age_limit),
    .flush_req(flush_req),
    .flush_all(flush_all),
    .flush_flow(flush_flow),
    .flush_busy(flush_busy),
    .sweep_busy(sweep_busy),
    .core_idle(core_idle),
    .tbl_req(tbl_req),
    .tbl_write(tbl_write),
    .tbl_sel(tbl_sel),
    .tbl_addr(tbl_addr),
    .tbl_wdata(tbl_wdata),
    .tbl_ack(tbl_ack),
    .tbl_rdata(tbl_rdata),
    .ev_chunk(ev_chunk),
    .ev_stale(ev_stale),
    .ev_closed(ev_closed),
    .ev_full(ev_full),
    .ev_aged(ev_aged),
    .ev_spec_hit(ev_spec_hit),
    .ev_rescan(ev_rescan),
    .ev_match(ev_match),
    .mgmt_dn_valid(mgmt_dn_valid),
    .mgmt_dn_part_mask(mgmt_dn_part_mask),
    .mgmt_dn_op(mgmt_dn_op),
    .mgmt_dn_slot(mgmt_dn_slot),
    .mgmt_dn_aux(mgmt_dn_aux),
    .mgmt_dn_data(mgmt_dn_data),
    .mgmt_dn_ready(mgmt_dn_ready),
    .mgmt_up_valid(mgmt_up_valid),
    .mgmt_up_part(mgmt_up_part),
    .mgmt_up_status(mgmt_up_data[29]),
    .mgmt_up_data(mgmt_up_data[16:0]),
    .bist_start(bist_start),
    .bist_inject(bist_inject),
    .bist_inject_select(bist_inject_select),
    .bist_busy(bist_busy),
    .bist_done(bist_done),
    .bist_fail_bits(bist_fail_bits)
  );

  // Memory BIST
  rxe_mbist u_mbist (
    .core_clk(core_clk),
    .core_rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .bist_start(bist_start),
    .bist_inject(bist_inject),
    .bist_inject_select(bist_inject_select),
    .bist_busy(bist_busy),
    .bist_done(bist_done),
    .bist_fail_bits(bist_fail_bits),
    .core_idle(core_idle),
    .sweep_busy(sweep_busy),
    .bist_quiesce(bist_quiesce),
    .bist_active(bist_active),
    .bist_read(bist_read),
    .bist_write(bist_write),
    .bist_addr(bist_addr),
    .bist_value(bist_value),
    .bist_inject_en(bist_inject_en),
    .bist_inject_macro(bist_inject_macro),
    .bist_fail(bist_fail),
    .sweep_req(sweep_req),
    .bist_dn_valid(bist_dn_valid),
    .bist_dn_part_mask(bist_dn_part_mask),
    .bist_dn_op(bist_dn_op),
    .bist_dn_aux(bist_dn_aux),
    .bist_dn_ready(bist_dn_ready),
    .mgmt_up_valid(mgmt_up_valid),
    .mgmt_up_part(mgmt_up_part),
    .mgmt_up_status(mgmt_up_data[29]),
    .mgmt_up_fail(mgmt_up_data[4:0])
  );

  // Scan partitions: 0 south-west, 1 south-east, 2 north-west, 3 north-east
  rxe_scan u_scan0 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_sync_n),
    .wake(wake[0]),
    .dn_valid(dn_valid[0]),
    .dn_op(dn_op),
    .dn_slot(dn_slot),
    .dn_aux(dn_aux),
    .dn_data(dn_data),
    .dn_index(2'd0),
    .up_valid(up_valid[0]),
    .up_ready(up_ready[0]),
    .up_data(up_data[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[7:0]),
    .scan_out(partition_scan[0])
  );

  rxe_scan u_scan1 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_sync_n),
    .wake(wake[1]),
    .dn_valid(dn_valid[1]),
    .dn_op(dn_op),
    .dn_slot(dn_slot),
    .dn_aux(dn_aux),
    .dn_data(dn_data),
    .dn_index(2'd1),
    .up_valid(up_valid[1]),
    .up_ready(up_ready[1]),
    .up_data(up_data[1]),
    .scan_en(scan_en),
    .scan_in(partition_scan[0]),
    .scan_out(partition_scan[1])
  );

  rxe_scan u_scan2 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_sync_n),
    .wake(wake[2]),
    .dn_valid(dn_valid[2]),
    .dn_op(dn_op),
    .dn_slot(dn_slot),
    .dn_aux(dn_aux),
    .dn_data(dn_data),
    .dn_index(2'd2),
    .up_valid(up_valid[2]),
    .up_ready(up_ready[2]),
    .up_data(up_data[2]),
    .scan_en(scan_en),
    .scan_in(partition_scan[3]),
    .scan_out(partition_scan[2])
  );

  rxe_scan u_scan3 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_sync_n),
    .wake(wake[3]),
    .dn_valid(dn_valid[3]),
    .dn_op(dn_op),
    .dn_slot(dn_slot),
    .dn_aux(dn_aux),
    .dn_data(dn_data),
    .dn_index(2'd3),
    .up_valid(up_valid[3]),
    .up_ready(up_ready[3]),
    .up_data(up_data[3]),
    .scan_en(scan_en),
    .scan_in(partition_scan[1]),
    .scan_out(partition_scan[3])
  );

endmodule
