// ----------------------------------------------------------------------
// ecs_handshake_tb.sv  Ring access handshake across core and ring resets
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module ecs_handshake_tb;

  localparam [1:0] CMD_READ     = 2'd0;
  localparam [1:0] CMD_WRITE    = 2'd1;
  localparam [1:0] CMD_RESPONSE = 2'd2;
  localparam [1:0] CMD_ERROR    = 2'd3;

  localparam [9:0] EPOCH    = 10'h000;
  localparam [9:0] FENCE    = 10'h001;
  localparam [9:0] SEQ_LO   = 10'h004;
  localparam [9:0] SEQ_BUSY = 10'h006;

  localparam [15:0] EPOCH_RESET = 16'h0400;

  // Ring node states
  localparam [1:0] WAIT    = 2'd1;
  localparam [1:0] REQUEST = 2'd2;
  localparam [1:0] RESPOND = 2'd3;

  localparam integer ANSWER_CYCLES = 200;

  // ----------------------------------------------------------------------
  // Clocks and slice
  // ----------------------------------------------------------------------
  // core_clk rises on whole ns and ring_clk at x.7 ns, so no edge of one
  // domain meets an edge of the other.
  reg core_clk = 1'b0;
  reg ring_clk = 1'b0;

  initial begin
    #1;
    forever begin
      core_clk = 1'b1;
      #0.5;
      core_clk = 1'b0;
      #0.5;
    end
  end

  initial begin
    #0.7;
    forever begin
      ring_clk = 1'b1;
      #2.5;
      ring_clk = 1'b0;
      #2.5;
    end
  end

  reg           core_rst_n = 1'b0;
  reg           ring_rst_n = 1'b0;
  wire [7:0]    rsp_ready;
  wire [7:0]    chk_valid;
  wire [1023:0] chk_hdr;
  wire [7:0]    reroute_mask;
  wire [1:0]    bpr_valid;
  wire [31:0]   bpr_ptr;
  reg           ring_in_valid = 1'b0;
  reg  [3:0]    ring_in_hop = 4'h0;
  reg  [1:0]    ring_in_cmd = 2'h0;
  reg  [9:0]    ring_in_addr = 10'h0;
  reg  [15:0]   ring_in_data = 16'h0;
  wire          ring_out_valid;
  wire [3:0]    ring_out_hop;
  wire [1:0]    ring_out_cmd;
  wire [9:0]    ring_out_addr;
  wire [15:0]   ring_out_data;
  wire [15:0]   scan_out;

  ecs_slice dut (
    .snp0_valid(1'b0), .snp0_ready(1'b0), .snp0_desc(64'h0),
    .rsp0_valid(1'b0), .rsp0_hdr(128'h0), .rsp0_ready(rsp_ready[0]),
    .chk0_valid(chk_valid[0]), .chk0_hdr(chk_hdr[127:0]), .chk0_ready(1'b1),
    .snp1_valid(1'b0), .snp1_ready(1'b0), .snp1_desc(64'h0),
    .rsp1_valid(1'b0), .rsp1_hdr(128'h0), .rsp1_ready(rsp_ready[1]),
    .chk1_valid(chk_valid[1]), .chk1_hdr(chk_hdr[255:128]), .chk1_ready(1'b1),
    .snp2_valid(1'b0), .snp2_ready(1'b0), .snp2_desc(64'h0),
    .rsp2_valid(1'b0), .rsp2_hdr(128'h0), .rsp2_ready(rsp_ready[2]),
    .chk2_valid(chk_valid[2]), .chk2_hdr(chk_hdr[383:256]), .chk2_ready(1'b1),
    .snp3_valid(1'b0), .snp3_ready(1'b0), .snp3_desc(64'h0),
    .rsp3_valid(1'b0), .rsp3_hdr(128'h0), .rsp3_ready(rsp_ready[3]),
    .chk3_valid(chk_valid[3]), .chk3_hdr(chk_hdr[511:384]), .chk3_ready(1'b1),
    .snp4_valid(1'b0), .snp4_ready(1'b0), .snp4_desc(64'h0),
    .rsp4_valid(1'b0), .rsp4_hdr(128'h0), .rsp4_ready(rsp_ready[4]),
    .chk4_valid(chk_valid[4]), .chk4_hdr(chk_hdr[639:512]), .chk4_ready(1'b1),
    .snp5_valid(1'b0), .snp5_ready(1'b0), .snp5_desc(64'h0),
    .rsp5_valid(1'b0), .rsp5_hdr(128'h0), .rsp5_ready(rsp_ready[5]),
    .chk5_valid(chk_valid[5]), .chk5_hdr(chk_hdr[767:640]), .chk5_ready(1'b1),
    .snp6_valid(1'b0), .snp6_ready(1'b0), .snp6_desc(64'h0),
    .rsp6_valid(1'b0), .rsp6_hdr(128'h0), .rsp6_ready(rsp_ready[6]),
    .chk6_valid(chk_valid[6]), .chk6_hdr(chk_hdr[895:768]), .chk6_ready(1'b1),
    .snp7_valid(1'b0), .snp7_ready(1'b0), .snp7_desc(64'h0),
    .rsp7_valid(1'b0), .rsp7_hdr(128'h0), .rsp7_ready(rsp_ready[7]),
    .chk7_valid(chk_valid[7]), .chk7_hdr(chk_hdr[1023:896]), .chk7_ready(1'b1),
    .reroute_mask(reroute_mask),
    .bpr0_valid(bpr_valid[0]), .bpr0_ptr(bpr_ptr[15:0]), .bpr0_ready(1'b1),
    .bpr1_valid(bpr_valid[1]), .bpr1_ptr(bpr_ptr[31:16]), .bpr1_ready(1'b1),
    .ring_in_valid(ring_in_valid), .ring_in_hop(ring_in_hop), .ring_in_cmd(ring_in_cmd),
    .ring_in_addr(ring_in_addr), .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid), .ring_out_hop(ring_out_hop), .ring_out_cmd(ring_out_cmd),
    .ring_out_addr(ring_out_addr), .ring_out_data(ring_out_data),
    .core_clk(core_clk), .ring_clk(ring_clk), .core_rst_n(core_rst_n), .ring_rst_n(ring_rst_n),
    .scan_en(1'b0), .scan_in(16'h0000), .scan_out(scan_out)
  );

  // ----------------------------------------------------------------------
  // Faults and verdict
  // ----------------------------------------------------------------------
  string  test;
  integer faults = 0;
  string  first_fault = "";

  task automatic fault(input string reason);
    if (faults == 0)
      first_fault = reason;
    faults = faults + 1;
    if (faults <= 20)
      $display("  fault at %0.1f ns: %s", $realtime, reason);
  endtask

  // ----------------------------------------------------------------------
  // Ring output monitor
  // ----------------------------------------------------------------------
  // Counts this slice's response flits. Nothing is forwarded in these
  // tests, so any other flit is a fault.
  reg        monitor_on = 1'b0;
  integer    responses = 0;
  integer    stray_flits = 0;
  integer    unknown_flits = 0;
  reg [1:0]  response_cmd = 2'd0;
  reg [9:0]  response_addr = 10'd0;
  reg [15:0] response_data = 16'd0;

  always @(posedge ring_clk) begin
    if (monitor_on) begin
      if (ring_out_valid === 1'bx
          || (ring_out_valid === 1'b1 && ^{ring_out_hop, ring_out_cmd, ring_out_addr, ring_out_data} === 1'bx)) begin
        unknown_flits = unknown_flits + 1;
      end else if (ring_out_valid && ring_out_hop == 4'd0 && ring_out_cmd[1]) begin
        responses     = responses + 1;
        response_cmd  = ring_out_cmd;
        response_addr = ring_out_addr;
        response_data = ring_out_data;
      end else if (ring_out_valid) begin
        stray_flits = stray_flits + 1;
      end
    end
  end

  // reroute_mask leak after a core reset falls
  reg mask_watch = 1'b0;
  reg mask_leak = 1'b0;

  always @(reroute_mask or mask_watch) begin
    if (mask_watch && reroute_mask !== 8'h00)
      mask_leak = 1'b1;
  end

  // ----------------------------------------------------------------------
  // Ring master
  // ----------------------------------------------------------------------
  // A flit is driven at a falling ring_clk edge and dropped at the next
  // one, so each flit is one ring cycle.
  reg flit_taken = 1'b0;

  always @(posedge ring_clk)
    flit_taken <= ring_in_valid;

  always @(negedge ring_clk) begin
    if (flit_taken)
      ring_in_valid = 1'b0;
  end

  task automatic drive(input [1:0] cmd, input [9:0] address, input [15:0] data);
    ring_in_valid = 1'b1;
    ring_in_hop   = 4'd0;
    ring_in_cmd   = cmd;
    ring_in_addr  = address;
    ring_in_data  = data;
  endtask

  // Returns at the ring_clk edge that samples the flit
  task automatic send(input [1:0] cmd, input [9:0] address, input [15:0] data);
    @(negedge ring_clk);
    drive(cmd, address, data);
    @(posedge ring_clk);
  endtask

  task automatic await_response(input integer count, output reg answered);
    integer cycle;
    cycle = 0;
    while (responses == count && cycle < ANSWER_CYCLES) begin
      @(negedge ring_clk);
      cycle = cycle + 1;
    end
    answered = responses != count;
  endtask

  task automatic wait_until(input real time_ns);
    if (time_ns > $realtime)
      #(time_ns - $realtime);
  endtask

  // One access, then idle cycles in which no second response may come
  task automatic ring_access(input [1:0] cmd, input [9:0] address, input [15:0] data,
                             output integer count, output reg [1:0] answer_cmd, output reg [15:0] answer_data);
    integer start_count;
    reg     answered;
    start_count = responses;
    send(cmd, address, data);
    await_response(start_count, answered);
    answer_cmd  = response_cmd;
    answer_data = response_data;
    if (answered && response_addr != address)
      fault($sformatf("response to address 0x%03h came with address 0x%03h", address, response_addr));
    repeat (4) @(negedge ring_clk);
    count = responses - start_count;
  endtask

  // An access that must be answered normally
  task automatic normal_access(input [1:0] cmd, input [9:0] address, input [15:0] data,
                               output reg [15:0] answer_data);
    integer   count;
    reg [1:0] answer_cmd;
    ring_access(cmd, address, data, count, answer_cmd, answer_data);
    if (count != 1)
      fault($sformatf("%s of 0x%03h got %0d responses", access_name(cmd), address, count));
    else if (answer_cmd != CMD_RESPONSE)
      fault($sformatf("%s of 0x%03h answered with command %0d", access_name(cmd), address, answer_cmd));
  endtask

  function automatic string answer_text(input integer count, input [1:0] cmd);
    if (count == 0)
      return "none";
    if (count > 1)
      return $sformatf("%0d responses", count);
    if (cmd == CMD_ERROR)
      return "3 (error)";
    return $sformatf("%0d", cmd);
  endfunction

  function automatic string read_text(input integer count, input [1:0] cmd, input [15:0] value);
    if (count == 1 && cmd == CMD_RESPONSE)
      return $sformatf("0x%04h", value);
    return answer_text(count, cmd);
  endfunction

  function automatic string access_name(input [1:0] cmd);
    if (cmd == CMD_WRITE)
      return "write";
    return "read";
  endfunction

  function automatic string fail_mark(input integer faults_before);
    if (faults != faults_before)
      return "  FAIL";
    return "";
  endfunction

  function automatic string register_name(input [9:0] address);
    case (address)
      EPOCH:    return "EPOCH";
      FENCE:    return "FENCE";
      SEQ_LO:   return "SEQ_LO";
      SEQ_BUSY: return "SEQ_BUSY";
      default:  return $sformatf("0x%03h", address);
    endcase
  endfunction

  // Checks the answer to a write that a reset met: one response, and the
  // error command with data 0 or a normal one with the request's data
  task automatic check_write_answer(input string label, input integer count, input [1:0] cmd,
                                    input [9:0] answer_address, input [15:0] answer,
                                    input [9:0] address, input [15:0] data);
    if (count != 1)
      fault($sformatf("%s: the write got %0d responses", label, count));
    else if (answer_address != address)
      fault($sformatf("%s: response with address 0x%03h, request had 0x%03h", label, answer_address, address));
    else if (cmd == CMD_ERROR && answer != 16'h0000)
      fault($sformatf("%s: error response with data 0x%04h", label, answer));
    else if (cmd == CMD_RESPONSE && answer != data)
      fault($sformatf("%s: write response with data 0x%04h, request had 0x%04h", label, answer, data));
  endtask

  // ----------------------------------------------------------------------
  // Test 1: reset_pulse
  // ----------------------------------------------------------------------
  // The core domain captures a write 7.3 ns after its flit's sampling edge
  // with these clock phases, so the sweep from 0.5 ns puts pulses both
  // before and after the capture. A FENCE write captured before the pin
  // falls may show on reroute_mask until the fall, and reroute_mask must
  // stay 0 from the fall on.
  task automatic test_reset_pulse;
    real       widths [0:3];
    real       delay;
    real       width;
    real       rise;
    integer    register_index;
    integer    width_index;
    integer    step;
    integer    start_count;
    integer    write_count;
    integer    read_count;
    integer    cases;
    integer    failed_cases;
    integer    faults_before;
    reg        answered;
    reg [1:0]  write_cmd;
    reg [1:0]  read_cmd;
    reg [9:0]  write_address;
    reg [15:0] write_answer;
    reg [15:0] read_value;
    reg [9:0]  address;
    reg [15:0] data;
    string     label;

    widths[0] = 0.2;
    widths[1] = 0.6;
    widths[2] = 1.5;
    widths[3] = 2.6;
    cases = 0;
    failed_cases = 0;

    for (register_index = 0; register_index < 2; register_index++) begin
      address = register_index == 0 ? SEQ_LO : FENCE;
      data    = register_index == 0 ? 16'h2004 : 16'h005A;
      for (width_index = 0; width_index < 4; width_index++) begin
        for (step = 0; step <= 43; step++) begin
          delay = 0.5 + 0.5 * step;
          width = widths[width_index];
          label = $sformatf("%s T %4.1f W %3.1f", register_name(address), delay, width);
          faults_before = faults;
          mask_leak = 1'b0;

          // Write, then the pulse T after the flit's sampling edge
          start_count = responses;
          send(CMD_WRITE, address, data);
          #(delay);
          core_rst_n = 1'b0;
          #0.001;
          mask_watch = 1'b1;
          #(width - 0.001);
          core_rst_n = 1'b1;
          rise = $realtime;

          await_response(start_count, answered);
          write_cmd     = response_cmd;
          write_address = response_addr;
          write_answer  = response_data;
          wait_until(rise + 60.0);
          write_count = responses - start_count;

          ring_access(CMD_READ, address, 16'h0000, read_count, read_cmd, read_value);
          mask_watch = 1'b0;

          check_write_answer(label, write_count, write_cmd, write_address, write_answer, address, data);
          if (read_count != 1)
            fault($sformatf("%s: the read-back got %0d responses", label, read_count));
          else if (read_cmd != CMD_RESPONSE)
            fault($sformatf("%s: the read-back was answered with command %0d", label, read_cmd));
          else if (read_value != 16'h0000)
            fault($sformatf("%s: read-back 0x%04h, reset value 0x0000", label, read_value));
          if (mask_leak)
            fault($sformatf("%s: reroute_mask nonzero after the core reset fell", label));

          cases = cases + 1;
          if (faults != faults_before)
            failed_cases = failed_cases + 1;
          $display("reset_pulse  %-6s  T %4.1f  W %3.1f  response %-10s  read-back %s%s",
                   register_name(address), delay, width, answer_text(write_count, write_cmd),
                   read_text(read_count, read_cmd, read_value), fail_mark(faults_before));
        end
      end
    end
    $display("reset_pulse: %0d cases, %0d failed", cases, failed_cases);
  endtask

  // ----------------------------------------------------------------------
  // Test 2: reset_edges
  // ----------------------------------------------------------------------
  // One core reset pulse for each edge, with the pin rising 0.2 ns after a
  // ring_clk edge or 0.2 ns before one.
  task automatic test_reset_edges;
    integer    phase;
    integer    edge_number;
    integer    start_count;
    integer    write_count;
    integer    read_count;
    integer    faults_before;
    real       start;
    real       rise;
    real       edge_one;
    real       flit_edge;
    real       sampled;
    reg        answered;
    reg        executed;
    reg [1:0]  write_cmd;
    reg [1:0]  read_cmd;
    reg [9:0]  write_address;
    reg [15:0] write_answer;
    reg [15:0] read_value;
    reg [15:0] data;
    string     label;
    string     rise_text;

    for (phase = 0; phase < 2; phase++) begin
      for (edge_number = 1; edge_number <= 6; edge_number++) begin
        data     = {4'h6 + 4'(phase), 4'(edge_number), 8'hC5};
        executed = edge_number >= 4;
        rise_text = phase == 0 ? "+0.2" : "-0.2";
        label     = $sformatf("edge %0d rise %s", edge_number, rise_text);
        faults_before = faults;

        @(posedge ring_clk);
        start     = $realtime;
        rise      = start + (phase == 0 ? 5.2 : 4.8);
        edge_one  = start + (phase == 0 ? 10.0 : 5.0);
        flit_edge = edge_one + 5.0 * (edge_number - 1);
        start_count = responses;
        fork
          begin
            #(rise - 2.0 - start);
            core_rst_n = 1'b0;
            #2.0;
            core_rst_n = 1'b1;
          end
          begin
            #(flit_edge - 2.5 - start);
            drive(CMD_WRITE, SEQ_LO, data);
            @(posedge ring_clk);
            sampled = $realtime;
          end
        join
        if (sampled < flit_edge - 0.01 || sampled > flit_edge + 0.01)
          fault($sformatf("%s: flit sampled at %0.1f ns, edge at %0.1f ns", label, sampled, flit_edge));

        await_response(start_count, answered);
        write_cmd     = response_cmd;
        write_address = response_addr;
        write_answer  = response_data;
        wait_until(rise + 60.0);
        write_count = responses - start_count;

        ring_access(CMD_READ, SEQ_LO, 16'h0000, read_count, read_cmd, read_value);

        check_write_answer(label, write_count, write_cmd, write_address, write_answer, SEQ_LO, data);
        if (write_count == 1 && !executed && write_cmd != CMD_ERROR)
          fault($sformatf("%s: answered with command %0d, the error command expected", label, write_cmd));
        if (write_count == 1 && executed && write_cmd != CMD_RESPONSE)
          fault($sformatf("%s: answered with command %0d, a normal response expected", label, write_cmd));
        if (read_count != 1 || read_cmd != CMD_RESPONSE)
          fault($sformatf("%s: the read-back got %0d responses, command %0d", label, read_count, read_cmd));
        else if (read_value != (executed ? data : 16'h0000))
          fault($sformatf("%s: read-back 0x%04h, expected 0x%04h", label, read_value,
                          executed ? data : 16'h0000));

        $display("reset_edges  edge %0d  rise %s ns from a ring edge  response %-10s  read-back %s%s",
                 edge_number, rise_text, answer_text(write_count, write_cmd),
                 read_text(read_count, read_cmd, read_value), fail_mark(faults_before));
      end
    end
  endtask

  // ----------------------------------------------------------------------
  // Test 3: ring_split
  // ----------------------------------------------------------------------
  // The ring_clk edge at which a core reset arrives can leave the state
  // flops in RESPOND while the request flop keeps its high. That state is
  // deposited right after the edge, inside a core reset pulse. The write in
  // flight is refused or cleared by the reset, so FENCE then reads its
  // reset value, and the handshake must take a new write.
  task automatic test_ring_split;
    integer    split_index;
    integer    start_count;
    integer    flight_count;
    integer    count;
    integer    faults_before;
    real       start;
    real       split_edge;
    real       rise;
    reg        answered;
    reg [1:0]  split_state;
    reg [1:0]  flight_cmd;
    reg [15:0] flight_data;
    reg [1:0]  answer_cmd;
    reg [15:0] answer_data;
    string     label;

    for (split_index = 0; split_index < 2; split_index++) begin
      split_state = split_index == 0 ? WAIT : REQUEST;
      label = split_index == 0 ? "WAIT" : "REQUEST";
      faults_before = faults;

      start_count = responses;
      send(CMD_WRITE, FENCE, 16'h0033);
      start = $realtime;
      split_edge = start + (split_state == WAIT ? 5.0 : 10.0);

      fork
        begin
          #(split_edge - 1.0 - start);
          core_rst_n = 1'b0;
          #2.0;
          core_rst_n = 1'b1;
          rise = $realtime;
        end
        begin
          #(split_edge - 0.1 - start);
          if (dut.u_ring_node.state !== split_state)
            fault($sformatf("%s: ring node in state %0d before the split edge", label, dut.u_ring_node.state));
          #0.2;
          dut.u_ring_node.state   = RESPOND;
          dut.u_ring_node.request = 1'b1;
        end
      join

      await_response(start_count, answered);
      flight_cmd  = response_cmd;
      flight_data = response_data;
      wait_until(rise + 60.0);
      flight_count = responses - start_count;
      if (flight_count != 1)
        fault($sformatf("%s: the access in flight got %0d responses", label, flight_count));

      // FENCE read, write and read-back, each within ANSWER_CYCLES
      ring_access(CMD_READ, FENCE, 16'h0000, count, answer_cmd, answer_data);
      if (count != 1 || answer_cmd != CMD_RESPONSE)
        fault($sformatf("%s: FENCE read after the reset: %s", label, answer_text(count, answer_cmd)));
      else if (answer_data != 16'h0000)
        fault($sformatf("%s: FENCE read 0x%04h after the core reset, reset value 0x0000", label, answer_data));
      $display("ring_split  %-7s  in flight %-10s data 0x%04h  FENCE read %s", label,
               answer_text(flight_count, flight_cmd), flight_data,
               read_text(count, answer_cmd, answer_data));

      ring_access(CMD_WRITE, FENCE, 16'h0044, count, answer_cmd, answer_data);
      if (count != 1 || answer_cmd != CMD_RESPONSE)
        fault($sformatf("%s: FENCE write after the reset: %s", label, answer_text(count, answer_cmd)));
      ring_access(CMD_READ, FENCE, 16'h0000, count, answer_cmd, answer_data);
      if (count != 1 || answer_cmd != CMD_RESPONSE)
        fault($sformatf("%s: FENCE read-back: %s", label, answer_text(count, answer_cmd)));
      else if (answer_data != 16'h0044)
        fault($sformatf("%s: FENCE read-back 0x%04h after writing 0x0044", label, answer_data));
      $display("ring_split  %-7s  FENCE write and read-back %s%s", label,
               read_text(count, answer_cmd, answer_data), fail_mark(faults_before));
    end
  endtask

  // ----------------------------------------------------------------------
  // Test 4: bank_split
  // ----------------------------------------------------------------------
  // ring_rst_n falls in the core_clk period that ends at the capture edge
  // of a write. The first stage of the ring reset's data synchronizer
  // samples the falling pin at that edge, and is forced to each of the
  // values a metastable flop can settle to.
`ifndef NO_BANK_SPLIT
  reg stage_value = 1'b0;

  task automatic test_bank_split;
    integer    register_index;
    integer    resolution;
    integer    step;
    integer    start_count;
    integer    dropped;
    integer    count;
    integer    poll;
    integer    faults_before;
    real       start;
    real       capture_offset;
    real       fall;
    real       sample_edge;
    reg        answered;
    reg [1:0]  answer_cmd;
    reg [15:0] answer_data;
    reg [15:0] value;
    reg [15:0] busy;
    reg [9:0]  address;
    reg [15:0] old_value;
    reg [15:0] new_value;
    string     label;
    string     value_text;

    // Capture edge, one core cycle before reroute_mask follows a FENCE write
    start_count = responses;
    send(CMD_WRITE, FENCE, 16'h0001);
    start = $realtime;
    for (poll = 0; poll < 200 && reroute_mask != 8'h01; poll++) begin
      @(posedge core_clk);
      #0.01;
    end
    if (reroute_mask != 8'h01) begin
      fault("a FENCE write never reached reroute_mask");
      return;
    end
    capture_offset = $realtime - 0.01 - start - 1.0;
    await_response(start_count, answered);
    repeat (4) @(negedge ring_clk);
    normal_access(CMD_WRITE, FENCE, 16'h0000, answer_data);
    $display("bank_split  capture edge %0.1f ns after the flit's sampling edge", capture_offset);

    for (register_index = 0; register_index < 2; register_index++) begin
      address   = register_index == 0 ? SEQ_LO : EPOCH;
      old_value = register_index == 0 ? 16'h1234 : EPOCH_RESET;
      new_value = register_index == 0 ? 16'hA5C3 : 16'h7B3C;
      for (resolution = 0; resolution < 2; resolution++) begin
        for (step = 0; step < 10; step++) begin
          label = $sformatf("%s stage %0d fall %0.2f ns before capture", register_name(address),
                            resolution, 0.95 - 0.1 * step);
          faults_before = faults;
          normal_access(CMD_WRITE, address, old_value, answer_data);

          start_count = responses;
          send(CMD_WRITE, address, new_value);
          start = $realtime;
          fall = start + capture_offset - 0.95 + 0.1 * step;
          #(fall - start);
          ring_rst_n = 1'b0;
          @(posedge core_clk);
          sample_edge = $realtime;
          #0.01;
          stage_value = resolution[0];
          force dut.u_ring_reset_core_data_sync.stage = stage_value;
          @(negedge core_clk);
          release dut.u_ring_reset_core_data_sync.stage;
          wait_until(fall + 2.0);
          ring_rst_n = 1'b1;
          if (sample_edge < start + capture_offset - 0.01 || sample_edge > start + capture_offset + 0.01)
            fault($sformatf("%s: the pin fell in the period ending at %0.1f ns, capture at %0.1f ns",
                            label, sample_edge, start + capture_offset));

          // Both domains active again
          wait_until(fall + 62.0);
          dropped = responses - start_count;
          if (dropped != 0)
            fault($sformatf("%s: the access dropped by the ring reset got %0d responses", label, dropped));

          ring_access(CMD_READ, address, 16'h0000, count, answer_cmd, value);
          if (count != 1 || answer_cmd != CMD_RESPONSE)
            fault($sformatf("%s: read after the ring reset: %s", label, answer_text(count, answer_cmd)));
          else if (value != old_value && value != new_value)
            fault($sformatf("%s: read 0x%04h, neither old 0x%04h nor new 0x%04h",
                            label, value, old_value, new_value));

          // SEQ_BUSY reads 0, or a load in progress completes
          busy = 16'h0001;
          for (poll = 0; poll < 20 && busy != 16'h0000; poll++)
            normal_access(CMD_READ, SEQ_BUSY, 16'h0000, busy);
          if (busy != 16'h0000)
            fault($sformatf("%s: SEQ_BUSY still 0x%04h after %0d reads", label, busy, poll));

          value_text = read_text(count, answer_cmd, value);
          if (count == 1 && answer_cmd == CMD_RESPONSE && value == new_value)
            value_text = {value_text, " new"};
          else if (count == 1 && answer_cmd == CMD_RESPONSE && value == old_value)
            value_text = {value_text, " old"};
          $display({"bank_split  %-6s  stage %0d  fall %4.2f ns before capture  dropped %0d  read %s",
                    "  SEQ_BUSY 0x%04h after %0d reads%s"},
                   register_name(address), resolution, 0.95 - 0.1 * step, dropped,
                   value_text, busy, poll, fail_mark(faults_before));
        end
      end
    end
  endtask
`endif

  // ----------------------------------------------------------------------
  // Run
  // ----------------------------------------------------------------------
  initial begin
    reg [15:0] value;
    string     vcd;

    if (!$value$plusargs("test=%s", test))
      test = "";
    if ($value$plusargs("vcd=%s", vcd)) begin
      $dumpfile(vcd);
      $dumpvars(0, ecs_handshake_tb.dut.u_ring_node);
      $dumpvars(0, ecs_handshake_tb.dut.u_reg_bank);
      $dumpvars(1, ecs_handshake_tb);
      $dumpvars(1, ecs_handshake_tb.dut);
    end

    // Both resets, then a read that shows both domains active
    #20;
    ring_rst_n = 1'b1;
    #4.3;
    core_rst_n = 1'b1;
    #60;
    monitor_on = 1'b1;
    normal_access(CMD_READ, EPOCH, 16'h0000, value);
    if (faults == 0 && value != EPOCH_RESET)
      fault($sformatf("EPOCH read 0x%04h after reset", value));

    if (faults == 0) begin
      if (test == "reset_pulse")
        test_reset_pulse;
      else if (test == "reset_edges")
        test_reset_edges;
      else if (test == "ring_split")
        test_ring_split;
`ifndef NO_BANK_SPLIT
      else if (test == "bank_split")
        test_bank_split;
`else
      else if (test == "bank_split")
        fault("not built, the bench was compiled with NO_BANK_SPLIT");
`endif
      else
        fault($sformatf("no test '%s'", test));
    end

    if (stray_flits != 0)
      fault($sformatf("%0d flits on ring_out that are no response of this slice", stray_flits));
    if (unknown_flits != 0)
      fault($sformatf("%0d ring_out cycles with X or Z", unknown_flits));
    if (faults == 0)
      $display("HANDSHAKE PASS %s", test);
    else
      $display("HANDSHAKE FAIL %s: %s (%0d faults)", test, first_fault, faults);
    $finish;
  end

  initial begin
    #200000;
    $display("HANDSHAKE FAIL %s: watchdog at %0t", test, $realtime);
    $finish;
  end

endmodule
