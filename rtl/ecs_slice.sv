// ----------------------------------------------------------------------
// ecs_slice.sv  Error containment slice, top level
// ----------------------------------------------------------------------

module ecs_slice #(
  parameter int OUTSTANDING = 64
) (
  input  logic         snp0_valid,
  input  logic         snp0_ready,
  input  logic [63:0]  snp0_desc,
  input  logic         rsp0_valid,
  input  logic [127:0] rsp0_hdr,
  output logic         rsp0_ready,
  output logic         chk0_valid,
  output logic [127:0] chk0_hdr,
  input  logic         chk0_ready,
  input  logic         snp1_valid,
  input  logic         snp1_ready,
  input  logic [63:0]  snp1_desc,
  input  logic         rsp1_valid,
  input  logic [127:0] rsp1_hdr,
  output logic         rsp1_ready,
  output logic         chk1_valid,
  output logic [127:0] chk1_hdr,
  input  logic         chk1_ready,
  input  logic         snp2_valid,
  input  logic         snp2_ready,
  input  logic [63:0]  snp2_desc,
  input  logic         rsp2_valid,
  input  logic [127:0] rsp2_hdr,
  output logic         rsp2_ready,
  output logic         chk2_valid,
  output logic [127:0] chk2_hdr,
  input  logic         chk2_ready,
  input  logic         snp3_valid,
  input  logic         snp3_ready,
  input  logic [63:0]  snp3_desc,
  input  logic         rsp3_valid,
  input  logic [127:0] rsp3_hdr,
  output logic         rsp3_ready,
  output logic         chk3_valid,
  output logic [127:0] chk3_hdr,
  input  logic         chk3_ready,
  input  logic         snp4_valid,
  input  logic         snp4_ready,
  input  logic [63:0]  snp4_desc,
  input  logic         rsp4_valid,
  input  logic [127:0] rsp4_hdr,
  output logic         rsp4_ready,
  output logic         chk4_valid,
  output logic [127:0] chk4_hdr,
  input  logic         chk4_ready,
  input  logic         snp5_valid,
  input  logic         snp5_ready,
  input  logic [63:0]  snp5_desc,
  input  logic         rsp5_valid,
  input  logic [127:0] rsp5_hdr,
  output logic         rsp5_ready,
  output logic         chk5_valid,
  output logic [127:0] chk5_hdr,
  input  logic         chk5_ready,
  input  logic         snp6_valid,
  input  logic         snp6_ready,
  input  logic [63:0]  snp6_desc,
  input  logic         rsp6_valid,
  input  logic [127:0] rsp6_hdr,
  output logic         rsp6_ready,
  output logic         chk6_valid,
  output logic [127:0] chk6_hdr,
  input  logic         chk6_ready,
  input  logic         snp7_valid,
  input  logic         snp7_ready,
  input  logic [63:0]  snp7_desc,
  input  logic         rsp7_valid,
  input  logic [127:0] rsp7_hdr,
  output logic         rsp7_ready,
  output logic         chk7_valid,
  output logic [127:0] chk7_hdr,
  input  logic         chk7_ready,
  output logic [7:0]   reroute_mask,
  output logic         bpr0_valid,
  output logic [15:0]  bpr0_ptr,
  input  logic         bpr0_ready,
  output logic         bpr1_valid,
  output logic [15:0]  bpr1_ptr,
  input  logic         bpr1_ready,
  input  logic         ring_in_valid,
  input  logic [3:0]   ring_in_hop,
  input  logic [1:0]   ring_in_cmd,
  input  logic [9:0]   ring_in_addr,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [3:0]   ring_out_hop,
  output logic [1:0]   ring_out_cmd,
  output logic [9:0]   ring_out_addr,
  output logic [15:0]  ring_out_data,
  input  logic         core_clk,
  input  logic         ring_clk,
  input  logic         core_rst_n,
  input  logic         ring_rst_n,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  logic         core_reset;
  logic [7:0]   port_reset;
  logic         west_output_reset;
  logic         east_output_reset;
  logic         north_output_reset;
  logic         ring_reset;
  logic         ring_reset_core;
  logic         ring_reset_core_sync;
  logic         core_reset_ring;
  logic         core_reset_ring_sync;
  logic [7:0]   epoch_tick;
  logic         epoch_restart;
  logic [15:0]  epoch;
  logic [7:0]   fence;
  logic [7:0]   drained;
  logic [7:0]   ptr_room;
  logic [7:0]   ptr_push;
  logic [127:0] ptr_value;
  logic [7:0]   seq_load;
  logic [7:0]   seq_load_endpoint;
  logic [31:0]  seq_load_value;
  logic [7:0]   seq_load_done;
  logic [47:0]  count_event;
  logic         access_request;
  logic [9:0]   access_address;
  logic         access_write;
  logic [15:0]  access_write_data;
  logic         access_acknowledge;
  logic [15:0]  access_read_data;
  logic         access_error;

  // Chains are stitched in the layout flow
  assign scan_out = '0;

  // ----------------------------------------------------------------------
  // Reset synchronizers
  // ----------------------------------------------------------------------
  // Each domain also synchronizes the other's reset pin directly, so a
  // pulse shorter than the other domain's synchronizer is never missed.
  ecs_reset_sync u_core_reset_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .reset (core_reset)
  );

  // Each port has its own synchronizer, placed with the port, so the
  // synchronous reset of its 1,700 flops is a local tree. One shared tree
  // reached the far ports late. In silicon two synchronizers can release a
  // cycle apart, which is harmless because the ports work independently and
  // no port can pass work to a shared unit within a cycle of its release.
  for (genvar port = 0; port < 8; port++) begin : g_port_reset
    ecs_reset_sync u_reset_sync (
      .clk   (core_clk),
      .rst_n (core_rst_n),
      .reset (port_reset[port])
    );
  end

  // The output gates have synchronizers of their own, one for each edge, so
  // each gate sits on a short net near its pins rather than on the tree of
  // the synchronous reset. They release at the main one's edge in
  // simulation and may release a cycle apart in silicon, which is harmless
  // because every gated output comes from a register that the main reset
  // holds at 0.
  ecs_reset_sync u_west_output_reset_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .reset (west_output_reset)
  );

  ecs_reset_sync u_east_output_reset_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .reset (east_output_reset)
  );

  ecs_reset_sync u_north_output_reset_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .reset (north_output_reset)
  );

  ecs_reset_sync u_ring_reset_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .reset (ring_reset)
  );

  ecs_reset_sync u_ring_reset_core_sync (
    .clk   (core_clk),
    .rst_n (ring_rst_n),
    .reset (ring_reset_core)
  );

  ecs_reset_sync u_core_reset_ring_sync (
    .clk   (ring_clk),
    .rst_n (core_rst_n),
    .reset (core_reset_ring)
  );

  // The register bank reads the ring reset, and the ring node the core
  // reset, as data in the access handshake. The reset synchronizer above
  // each holds a pulse of any width until the reader's clock has seen it,
  // and the two-flop synchronizer after it gives every flip-flop of the
  // reader one decision at each edge, on assertion as on release.
  ecs_sync #(
    .RESET (1'b0)
  ) u_ring_reset_core_data_sync (
    .clk      (core_clk),
    .reset    (1'b0),
    .async_in (ring_reset_core),
    .sync_out (ring_reset_core_sync)
  );

  ecs_sync #(
    .RESET (1'b0)
  ) u_core_reset_ring_data_sync (
    .clk      (ring_clk),
    .reset    (1'b0),
    .async_in (core_reset_ring),
    .sync_out (core_reset_ring_sync)
  );

  // ----------------------------------------------------------------------
  // Ports
  // ----------------------------------------------------------------------
  ecs_port #(
    .OUTSTANDING (OUTSTANDING)
  ) u_port0 (
    .core_clk          (core_clk),
    .core_reset        (port_reset[0]),
    .ready_reset       (west_output_reset),
    .valid_reset       (east_output_reset),
    .scan_en           (scan_en),
    .snp_valid         (snp0_valid),
    .snp_ready         (snp0_ready),
    .snp_desc          (snp0_desc),
    .rsp_valid         (rsp0_valid),
    .rsp_hdr           (rsp0_hdr),
    .rsp_ready         (rsp0_ready),
    .chk_valid         (chk0_valid),
    .chk_hdr           (chk0_hdr),
    .chk_ready         (chk0_ready),
    .ptr_room          (ptr_room[0]),
    .ptr_push          (ptr_push[0]),
    .ptr_value         (ptr_value[15:0]),
    .epoch_tick        (epoch_tick[0]),
    .fence             (fence[0]),
    .seq_load          (seq_load[0]),
    .seq_load_endpoint (seq_load_endpoint),
    .seq_load_value    (seq_load_value),
    .seq_load_done     (seq_load_done[0]),
    .count_event       (count_event[5:0]),
    .drained           (drained[0])
  );

  ecs_port #(
    .OUTSTANDING (OUTSTANDING)
  ) u_port1 (
    .core_clk          (core_clk),
    .core_reset        (port_reset[1]),
    .ready_reset       (west_output_reset),
    .valid_reset       (east_output_reset),
    .scan_en           (scan_en),
    .snp_valid         (snp1_valid),
    .snp_ready         (snp1_ready),
    .snp_desc          (snp1_desc),
    .rsp_valid         (rsp1_valid),
    .rsp_hdr           (rsp1_hdr),
    .rsp_ready         (rsp1_ready),
    .chk_valid         (chk1_valid),
    .chk_hdr           (chk1_hdr),
    .chk_ready         (chk1_ready),
    .ptr_room          (ptr_room[1]),
    .ptr_push          (ptr_push[1]),
    .ptr_value         (ptr_value[31:16]),
    .epoch_tick        (epoch_tick[1]),
    .fence             (fence[1]),
    .seq_load          (seq_load[1]),
    .seq_load_endpoint (seq_load_endpoint),
    .seq_load_value    (seq_load_value),
    .seq_load_done     (seq_load_done[1]),
    .count_event       (count_event[11:6]),
    .drained           (drained[1])
  );

  ecs_port #(
    .OUTSTANDING (OUTSTANDING)
  ) u_port2 (
    .core_clk          (core_clk),
    .core_reset        (port_reset[2]),
    .ready_reset       (west_output_reset),
    .valid_reset       (east_output_reset),
    .scan_en           (scan_en),
    .snp_valid         (snp2_valid),
    .snp_ready         (snp2_ready),
    .snp_desc          (snp2_desc),
    .rsp_valid         (rsp2_valid),
    .rsp_hdr           (rsp2_hdr),
    .rsp_ready         (rsp2_ready),
    .chk_valid         (chk2_valid),
    .chk_hdr           (chk2_hdr),
    .chk_ready         (chk2_ready),
    .ptr_room          (ptr_room[2]),
    .ptr_push          (ptr_push[2]),
    .ptr_value         (ptr_value[47:32]),
    .epoch_tick        (epoch_tick[2]),
    .fence             (fence[2]),
    .seq_load          (seq_load[2]),
    .seq_load_endpoint (seq_load_endpoint),
    .seq_load_value    (seq_load_value),
    .seq_load_done     (seq_load_done[2]),
    .count_event       (count_event[17:12]),
    .drained           (drained[2])
  );

  ecs_port #(
    .OUTSTANDING (OUTSTANDING)
  ) u_port3 (
    .core_clk          (core_clk),
    .core_reset        (port_reset[3]),
    .ready_reset       (west_output_reset),
    .valid_reset       (east_output_reset),
    .scan_en           (scan_en),
    .snp_valid         (snp3_valid),
    .snp_ready         (snp3_ready),
    .snp_desc          (snp3_desc),
    .rsp_valid         (rsp3_valid),
    .rsp_hdr           (rsp3_hdr),
    .rsp_ready         (rsp3_ready),
    .chk_valid         (chk3_valid),
    .chk_hdr           (chk3_hdr),
    .chk_ready         (chk3_ready),
    .ptr_room          (ptr_room[3]),
    .ptr_push          (ptr_push[3]),
    .ptr_value         (ptr_value[63:48]),
    .epoch_tick        (epoch_tick[3]),
    .fence             (fence[3]),
    .seq_load          (seq_load[3]),
    .seq_load_endpoint (seq_load_endpoint),
    .seq_load_value    (seq_load_value),
    .seq_load_done     (seq_load_done[3]),
    .count_event       (count_event[23:18]),
    .drained           (drained[3])
  );

  ecs_port #(
    .OUTSTANDING (OUTSTANDING)
  ) u_port4 (
    .core_clk          (core_clk),
    .core_reset        (port_reset[4]),
    .ready_reset       (west_output_reset),
    .valid_reset       (east_output_reset),
    .scan_en           (scan_en),
    .snp_valid         (snp4_valid),
    .snp_ready         (snp4_ready),
    .snp_desc          (snp4_desc),
    .rsp_valid         (rsp4_valid),
    .rsp_hdr           (rsp4_hdr),
    .rsp_ready         (rsp4_ready),
    .chk_valid         (chk4_valid),
    .chk_hdr           (chk4_hdr),
    .chk_ready         (chk4_ready),
    .ptr_room          (ptr_room[4]),
    .ptr_push          (ptr_push[4]),
    .ptr_value         (ptr_value[79:64]),
    .epoch_tick        (epoch_tick[4]),
    .fence             (fence[4]),
    .seq_load          (seq_load[4]),
    .seq_load_endpoint (seq_load_endpoint),
    .seq_load_value    (seq_load_value),
    .seq_load_done     (seq_load_done[4]),
    .count_event       (count_event[29:24]),
    .drained           (drained[4])
  );

  ecs_port #(
    .OUTSTANDING (OUTSTANDING)
  ) u_port5 (
    .core_clk          (core_clk),
    .core_reset        (port_reset[5]),
    .ready_reset       (west_output_reset),
    .valid_reset       (east_output_reset),
    .scan_en           (scan_en),
    .snp_valid         (snp5_valid),
    .snp_ready         (snp5_ready),
    .snp_desc          (snp5_desc),
    .rsp_valid         (rsp5_valid),
    .rsp_hdr           (rsp5_hdr),
    .rsp_ready         (rsp5_ready),
    .chk_valid         (chk5_valid),
    .chk_hdr           (chk5_hdr),
    .chk_ready         (chk5_ready),
    .ptr_room          (ptr_room[5]),
    .ptr_push          (ptr_push[5]),
    .ptr_value         (ptr_value[95:80]),
    .epoch_tick        (epoch_tick[5]),
    .fence             (fence[5]),
    .seq_load          (seq_load[5]),
    .seq_load_endpoint (seq_load_endpoint),
    .seq_load_value    (seq_load_value),
    .seq_load_done     (seq_load_done[5]),
    .count_event       (count_event[35:30]),
    .drained           (drained[5])
  );

  ecs_port #(
    .OUTSTANDING (OUTSTANDING)
  ) u_port6 (
    .core_clk          (core_clk),
    .core_reset        (port_reset[6]),
    .ready_reset       (west_output_reset),
    .valid_reset       (east_output_reset),
    .scan_en           (scan_en),
    .snp_valid         (snp6_valid),
    .snp_ready         (snp6_ready),
    .snp_desc          (snp6_desc),
    .rsp_valid         (rsp6_valid),
    .rsp_hdr           (rsp6_hdr),
    .rsp_ready         (rsp6_ready),
    .chk_valid         (chk6_valid),
    .chk_hdr           (chk6_hdr),
    .chk_ready         (chk6_ready),
    .ptr_room          (ptr_room[6]),
    .ptr_push          (ptr_push[6]),
    .ptr_value         (ptr_value[111:96]),
    .epoch_tick        (epoch_tick[6]),
    .fence             (fence[6]),
    .seq_load          (seq_load[6]),
    .seq_load_endpoint (seq_load_endpoint),
    .seq_load_value    (seq_load_value),
    .seq_load_done     (seq_load_done[6]),
    .count_event       (count_event[41:36]),
    .drained           (drained[6])
  );

  ecs_port #(
    .OUTSTANDING (OUTSTANDING)
  ) u_port7 (
    .core_clk          (core_clk),
    .core_reset        (port_reset[7]),
    .ready_reset       (west_output_reset),
    .valid_reset       (east_output_reset),
    .scan_en           (scan_en),
    .snp_valid         (snp7_valid),
    .snp_ready         (snp7_ready),
    .snp_desc          (snp7_desc),
    .rsp_valid         (rsp7_valid),
    .rsp_hdr           (rsp7_hdr),
    .rsp_ready         (rsp7_ready),
    .chk_valid         (chk7_valid),
    .chk_hdr           (chk7_hdr),
    .chk_ready         (chk7_ready),
    .ptr_room          (ptr_room[7]),
    .ptr_push          (ptr_push[7]),
    .ptr_value         (ptr_value[127:112]),
    .epoch_tick        (epoch_tick[7]),
    .fence             (fence[7]),
    .seq_load          (seq_load[7]),
    .seq_load_endpoint (seq_load_endpoint),
    .seq_load_value    (seq_load_value),
    .seq_load_done     (seq_load_done[7]),
    .count_event       (count_event[47:42]),
    .drained           (drained[7])
  );

  // ----------------------------------------------------------------------
  // Common units
  // ----------------------------------------------------------------------
  ecs_ptr_return u_ptr_return (
    .core_clk     (core_clk),
    .core_reset   (core_reset),
    .output_reset (north_output_reset),
    .ptr_push     (ptr_push),
    .ptr_value    (ptr_value),
    .ptr_room     (ptr_room),
    .lane_valid   ({bpr1_valid, bpr0_valid}),
    .lane_ptr     ({bpr1_ptr, bpr0_ptr}),
    .lane_ready   ({bpr1_ready, bpr0_ready})
  );

  ecs_epoch_timer u_epoch_timer (
    .core_clk   (core_clk),
    .core_reset (core_reset),
    .epoch      (epoch),
    .restart    (epoch_restart),
    .epoch_tick (epoch_tick)
  );

  ecs_reg_bank u_reg_bank (
    .core_clk          (core_clk),
    .core_reset        (core_reset),
    .output_reset      (east_output_reset),
    .ring_reset        (ring_reset_core_sync),
    .ring_core_reset   (core_reset_ring_sync),
    .request           (access_request),
    .address           (access_address),
    .write             (access_write),
    .write_data        (access_write_data),
    .acknowledge       (access_acknowledge),
    .read_data         (access_read_data),
    .error             (access_error),
    .fence             (fence),
    .reroute_mask      (reroute_mask),
    .epoch             (epoch),
    .epoch_restart     (epoch_restart),
    .drained           (drained),
    .seq_load          (seq_load),
    .seq_load_endpoint (seq_load_endpoint),
    .seq_load_value    (seq_load_value),
    .seq_load_done     (seq_load_done),
    .count_event       (count_event)
  );

  ecs_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_reset     (ring_reset),
    .core_in_reset  (core_reset_ring_sync),
    .ring_in_valid  (ring_in_valid),
    .ring_in_hop    (ring_in_hop),
    .ring_in_cmd    (ring_in_cmd),
    .ring_in_addr   (ring_in_addr),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_hop   (ring_out_hop),
    .ring_out_cmd   (ring_out_cmd),
    .ring_out_addr  (ring_out_addr),
    .ring_out_data  (ring_out_data),
    .request        (access_request),
    .address        (access_address),
    .write          (access_write),
    .write_data     (access_write_data),
    .acknowledge    (access_acknowledge),
    .read_data      (access_read_data),
    .error          (access_error)
  );

endmodule
