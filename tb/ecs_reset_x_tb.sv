// ----------------------------------------------------------------------
// ecs_reset_x_tb.sv  Four-state check of the slice outputs after reset
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module ecs_reset_x_tb;

  reg core_clk = 1'b0;
  reg ring_clk = 1'b0;
  always #0.5 core_clk = ~core_clk;
  always #2.51 ring_clk = ~ring_clk;

  reg          core_rst_n = 1'b0;
  reg          ring_rst_n = 1'b0;
  reg  [7:0]   snp_valid = 8'h00;
  reg  [7:0]   snp_ready = 8'h00;
  reg  [511:0] snp_desc = 512'h0;
  reg  [7:0]   rsp_valid = 8'h00;
  reg  [1023:0] rsp_hdr = 1024'h0;
  wire [7:0]   rsp_ready;
  wire [7:0]   chk_valid;
  wire [1023:0] chk_hdr;
  reg  [7:0]   chk_ready = 8'h00;
  wire [7:0]   reroute_mask;
  wire [1:0]   bpr_valid;
  wire [31:0]  bpr_ptr;
  reg  [1:0]   bpr_ready = 2'b00;
  reg          ring_in_valid = 1'b0;
  reg  [3:0]   ring_in_hop = 4'h0;
  reg  [1:0]   ring_in_cmd = 2'h0;
  reg  [9:0]   ring_in_addr = 10'h0;
  reg  [15:0]  ring_in_data = 16'h0;
  wire         ring_out_valid;
  wire [3:0]   ring_out_hop;
  wire [1:0]   ring_out_cmd;
  wire [9:0]   ring_out_addr;
  wire [15:0]  ring_out_data;
  wire [15:0]  scan_out;

  ecs_slice dut (
    .snp0_valid(snp_valid[0]), .snp0_ready(snp_ready[0]), .snp0_desc(snp_desc[63:0]),
    .rsp0_valid(rsp_valid[0]), .rsp0_hdr(rsp_hdr[127:0]), .rsp0_ready(rsp_ready[0]),
    .chk0_valid(chk_valid[0]), .chk0_hdr(chk_hdr[127:0]), .chk0_ready(chk_ready[0]),
    .snp1_valid(snp_valid[1]), .snp1_ready(snp_ready[1]), .snp1_desc(snp_desc[127:64]),
    .rsp1_valid(rsp_valid[1]), .rsp1_hdr(rsp_hdr[255:128]), .rsp1_ready(rsp_ready[1]),
    .chk1_valid(chk_valid[1]), .chk1_hdr(chk_hdr[255:128]), .chk1_ready(chk_ready[1]),
    .snp2_valid(snp_valid[2]), .snp2_ready(snp_ready[2]), .snp2_desc(snp_desc[191:128]),
    .rsp2_valid(rsp_valid[2]), .rsp2_hdr(rsp_hdr[383:256]), .rsp2_ready(rsp_ready[2]),
    .chk2_valid(chk_valid[2]), .chk2_hdr(chk_hdr[383:256]), .chk2_ready(chk_ready[2]),
    .snp3_valid(snp_valid[3]), .snp3_ready(snp_ready[3]), .snp3_desc(snp_desc[255:192]),
    .rsp3_valid(rsp_valid[3]), .rsp3_hdr(rsp_hdr[511:384]), .rsp3_ready(rsp_ready[3]),
    .chk3_valid(chk_valid[3]), .chk3_hdr(chk_hdr[511:384]), .chk3_ready(chk_ready[3]),
    .snp4_valid(snp_valid[4]), .snp4_ready(snp_ready[4]), .snp4_desc(snp_desc[319:256]),
    .rsp4_valid(rsp_valid[4]), .rsp4_hdr(rsp_hdr[639:512]), .rsp4_ready(rsp_ready[4]),
    .chk4_valid(chk_valid[4]), .chk4_hdr(chk_hdr[639:512]), .chk4_ready(chk_ready[4]),
    .snp5_valid(snp_valid[5]), .snp5_ready(snp_ready[5]), .snp5_desc(snp_desc[383:320]),
    .rsp5_valid(rsp_valid[5]), .rsp5_hdr(rsp_hdr[767:640]), .rsp5_ready(rsp_ready[5]),
    .chk5_valid(chk_valid[5]), .chk5_hdr(chk_hdr[767:640]), .chk5_ready(chk_ready[5]),
    .snp6_valid(snp_valid[6]), .snp6_ready(snp_ready[6]), .snp6_desc(snp_desc[447:384]),
    .rsp6_valid(rsp_valid[6]), .rsp6_hdr(rsp_hdr[895:768]), .rsp6_ready(rsp_ready[6]),
    .chk6_valid(chk_valid[6]), .chk6_hdr(chk_hdr[895:768]), .chk6_ready(chk_ready[6]),
    .snp7_valid(snp_valid[7]), .snp7_ready(snp_ready[7]), .snp7_desc(snp_desc[511:448]),
    .rsp7_valid(rsp_valid[7]), .rsp7_hdr(rsp_hdr[1023:896]), .rsp7_ready(rsp_ready[7]),
    .chk7_valid(chk_valid[7]), .chk7_hdr(chk_hdr[1023:896]), .chk7_ready(chk_ready[7]),
    .reroute_mask(reroute_mask),
    .bpr0_valid(bpr_valid[0]), .bpr0_ptr(bpr_ptr[15:0]), .bpr0_ready(bpr_ready[0]),
    .bpr1_valid(bpr_valid[1]), .bpr1_ptr(bpr_ptr[31:16]), .bpr1_ready(bpr_ready[1]),
    .ring_in_valid(ring_in_valid), .ring_in_hop(ring_in_hop), .ring_in_cmd(ring_in_cmd),
    .ring_in_addr(ring_in_addr), .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid), .ring_out_hop(ring_out_hop), .ring_out_cmd(ring_out_cmd),
    .ring_out_addr(ring_out_addr), .ring_out_data(ring_out_data),
    .core_clk(core_clk), .ring_clk(ring_clk), .core_rst_n(core_rst_n), .ring_rst_n(ring_rst_n),
    .scan_en(1'b0), .scan_in(16'h0000), .scan_out(scan_out)
  );

  // Header CRC, CRC-16/CCITT-FALSE over bits 111:0
  function [15:0] crc16(input [111:0] data);
    integer i;
    reg [15:0] crc;
    reg        feedback;
    begin
      crc = 16'hFFFF;
      for (i = 111; i >= 0; i = i - 1) begin
        feedback = crc[15] ^ data[i];
        crc = {crc[14:0], 1'b0};
        if (feedback) crc = crc ^ 16'h1021;
      end
      crc16 = crc;
    end
  endfunction

  function [127:0] response(input [6:0] tag, input [7:0] endpoint, input [31:0] seq);
    reg [127:0] h;
    begin
      h = 128'h0;
      h[6:0] = tag;
      h[14:7] = endpoint;
      h[46:15] = seq;
      h[127:112] = crc16(h[111:0]);
      response = h;
    end
  endfunction

  // Checks from the first active cycle on
  integer checking = 0;
  integer cycle = 0;
  integer faults = 0;
  integer answers = 0;
  integer p;

  always @(negedge core_clk) begin
    cycle = cycle + 1;
    if (checking) begin
      if (^{rsp_ready, chk_valid, bpr_valid, reroute_mask, ring_out_valid, scan_out} === 1'bx) begin
        faults = faults + 1;
        if (faults <= 10)
          $display("X or Z at cycle %0d: rsp_ready=%b chk_valid=%b bpr_valid=%b reroute_mask=%b ring_out_valid=%b scan_out=%b",
                   cycle, rsp_ready, chk_valid, bpr_valid, reroute_mask, ring_out_valid, scan_out);
      end
      for (p = 0; p < 8; p = p + 1)
        if (chk_valid[p] === 1'b1) begin
          if (^chk_hdr[128 * p +: 128] === 1'bx) begin
            faults = faults + 1;
            if (faults <= 10) $display("X or Z in chk%0d_hdr at cycle %0d: %h", p, cycle, chk_hdr[128 * p +: 128]);
          end
          if (chk_ready[p]) answers = answers + 1;
        end
      if (ring_out_valid === 1'b1 && ^{ring_out_hop, ring_out_cmd, ring_out_addr, ring_out_data} === 1'bx) begin
        faults = faults + 1;
        if (faults <= 10) $display("X or Z on ring_out at cycle %0d", cycle);
      end
    end
  end

  initial begin
    repeat (20) @(negedge core_clk);
    ring_rst_n = 1'b1;
    repeat (4) @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (3) @(negedge core_clk);
    checking = 1;
    chk_ready = 8'hFF;
    bpr_ready = 2'b11;

    // One read on every port, each to an endpoint of a word never written
    repeat (5) @(negedge core_clk);
    for (p = 0; p < 8; p = p + 1) begin
      snp_desc[64 * p +: 64] = {25'h0, 1'b1, 16'(16'h100 + p), 7'(p), 8'(2 * p + 1), 7'(p)};
    end
    snp_valid = 8'hFF;
    snp_ready = 8'hFF;
    @(negedge core_clk);
    snp_valid = 8'h00;
    snp_ready = 8'h00;

    // A response to a tag never used, then the answer to the read
    repeat (5) @(negedge core_clk);
    for (p = 0; p < 8; p = p + 1) rsp_hdr[128 * p +: 128] = response(7'(100 + p), 8'(p), 32'h0);
    rsp_valid = 8'hFF;
    @(negedge core_clk);
    rsp_valid = 8'h00;
    repeat (5) @(negedge core_clk);
    for (p = 0; p < 8; p = p + 1) rsp_hdr[128 * p +: 128] = response(7'(p), 8'(2 * p + 1), 32'h0);
    rsp_valid = 8'hFF;
    @(negedge core_clk);
    rsp_valid = 8'h00;

    // A register read over the ring
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_addr = 10'h000;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    repeat (300) @(negedge core_clk);

    if (answers != 16) begin
      faults = faults + 1;
      $display("%0d answers seen on chk, expected 16", answers);
    end
    if (faults == 0) $display("XCHECK PASS");
    else $display("XCHECK FAIL %0d faults", faults);
    $finish;
  end

  initial begin
    #5000;
    $display("XCHECK FAIL watchdog");
    $finish;
  end

endmodule
