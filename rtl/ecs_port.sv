// ----------------------------------------------------------------------
// ecs_port.sv  One port of the error containment slice
// ----------------------------------------------------------------------

module ecs_port #(
  parameter int OUTSTANDING = 128
) (
  input  logic         core_clk,
  input  logic         core_reset,
  input  logic         ready_reset,
  input  logic         valid_reset,
  input  logic         scan_en,
  input  logic         snp_valid,
  input  logic         snp_ready,
  input  logic [63:0]  snp_desc,
  input  logic         rsp_valid,
  input  logic [127:0] rsp_hdr,
  output logic         rsp_ready,
  output logic         chk_valid,
  output logic [127:0] chk_hdr,
  input  logic         chk_ready,
  input  logic         ptr_room,
  output logic         ptr_push,
  output logic [15:0]  ptr_value,
  input  logic         epoch_tick,
  input  logic         fence,
  input  logic         seq_load,
  input  logic [7:0]   seq_load_endpoint,
  input  logic [31:0]  seq_load_value,
  output logic         seq_load_done,
  output logic [5:0]   count_event,
  output logic         drained
);

  logic                   clk;
  logic                   clock_enable;
  logic                   active;
  logic                   tick;
  logic                   fence_set;

  logic                   seq_read_enable;
  logic [6:0]             seq_read_address;
  logic [63:0]            seq_read_data;
  logic                   seq_write_enable;
  logic [6:0]             seq_write_address;
  logic [63:0]            seq_write_data;

  logic                   entry_read_enable;
  logic [6:0]             entry_read_address;
  logic [63:0]            entry_read_data;
  logic                   entry_write_enable;
  logic [6:0]             entry_write_address;
  logic [63:0]            entry_write_data;

  logic                   inject;
  logic [6:0]             inject_tag;
  logic                   hold_next;
  logic                   slot_free;
  logic                   lookup_valid;
  logic [6:0]             lookup_tag;
  logic                   lookup_live;
  logic                   lookup_mark;
  logic                   retire_now;
  logic                   retire_on_match;
  logic                   retire_match;
  logic                   retire_keep_age;
  logic [OUTSTANDING-1:0] marks;
  logic                   any_mark;

  logic                   tracker_busy;
  logic                   checker_busy;
  logic                   responder_busy;

  // ----------------------------------------------------------------------
  // Clock gate
  // ----------------------------------------------------------------------
  // Open for every cycle in which a register of the port can change,
  // including the reset and the first cycles after it.
  assign clock_enable = core_reset
                      | ~active
                      | (snp_valid & snp_ready & snp_desc[38])
                      | rsp_valid
                      | seq_load
                      | epoch_tick
                      | tick
                      | fence
                      | fence_set
                      | tracker_busy
                      | checker_busy
                      | responder_busy;

  ecs_clock_gate u_clock_gate (
    .clk       (core_clk),
    .enable    (clock_enable),
    .scan_en   (scan_en),
    .gated_clk (clk)
  );

  // ----------------------------------------------------------------------
  // Active flag, tick and fence registers
  // ----------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (core_reset) begin
      active    <= 1'b0;
      tick      <= 1'b0;
      fence_set <= 1'b0;
    end else begin
      active    <= 1'b1;
      tick      <= epoch_tick;
      fence_set <= fence;
    end
  end

  // ----------------------------------------------------------------------
  // Tables
  // ----------------------------------------------------------------------
  ecs_sram_1r1w u_entry_table (
    .clk           (clk),
    .read_enable   (entry_read_enable),
    .read_address  (entry_read_address),
    .read_data     (entry_read_data),
    .write_enable  (entry_write_enable),
    .write_address (entry_write_address),
    .write_data    (entry_write_data),
    .write_mask    ('1)
  );

  ecs_sram_1r1w u_seq_table (
    .clk           (clk),
    .read_enable   (seq_read_enable),
    .read_address  (seq_read_address),
    .read_data     (seq_read_data),
    .write_enable  (seq_write_enable),
    .write_address (seq_write_address),
    .write_data    (seq_write_data),
    .write_mask    ('1)
  );

  // ----------------------------------------------------------------------
  // Units
  // ----------------------------------------------------------------------
  ecs_req_tracker #(
    .OUTSTANDING (OUTSTANDING)
  ) u_req_tracker (
    .clk                 (clk),
    .reset               (core_reset),
    .active              (active),
    .snp_valid           (snp_valid),
    .snp_ready           (snp_ready),
    .snp_desc            (snp_desc),
    .seq_read_enable     (seq_read_enable),
    .seq_read_address    (seq_read_address),
    .seq_read_data       (seq_read_data),
    .seq_write_enable    (seq_write_enable),
    .seq_write_address   (seq_write_address),
    .seq_write_data      (seq_write_data),
    .entry_write_enable  (entry_write_enable),
    .entry_write_address (entry_write_address),
    .entry_write_data    (entry_write_data),
    .seq_load            (seq_load),
    .seq_load_endpoint   (seq_load_endpoint),
    .seq_load_value      (seq_load_value),
    .seq_load_done       (seq_load_done),
    .busy                (tracker_busy)
  );

  ecs_entry_state #(
    .OUTSTANDING (OUTSTANDING)
  ) u_entry_state (
    .clk             (clk),
    .reset           (core_reset),
    .tick            (tick),
    .fence           (fence_set),
    .alloc_valid     (entry_write_enable),
    .alloc_tag       (entry_write_address),
    .retire_now      (retire_now),
    .retire_on_match (retire_on_match),
    .retire_match    (retire_match),
    .retire_tag      (lookup_tag),
    .retire_keep_age (retire_keep_age),
    .lookup_tag      (lookup_tag),
    .lookup_live     (lookup_live),
    .lookup_mark     (lookup_mark),
    .marks           (marks),
    .any_mark        (any_mark),
    .drained         (drained)
  );

  ecs_err_responder #(
    .OUTSTANDING (OUTSTANDING)
  ) u_err_responder (
    .clk          (clk),
    .reset        (core_reset),
    .marks        (marks),
    .any_mark     (any_mark),
    .slot_free    (slot_free),
    .lookup_valid (lookup_valid),
    .lookup_tag   (lookup_tag),
    .inject       (inject),
    .inject_tag   (inject_tag),
    .hold_next    (hold_next),
    .busy         (responder_busy)
  );

  ecs_rsp_checker u_rsp_checker (
    .clk                 (clk),
    .reset               (core_reset),
    .ready_reset         (ready_reset),
    .valid_reset         (valid_reset),
    .fence               (fence_set),
    .rsp_valid           (rsp_valid),
    .rsp_hdr             (rsp_hdr),
    .rsp_ready           (rsp_ready),
    .chk_valid           (chk_valid),
    .chk_hdr             (chk_hdr),
    .chk_ready           (chk_ready),
    .ptr_room            (ptr_room),
    .ptr_push            (ptr_push),
    .ptr_value           (ptr_value),
    .entry_read_enable   (entry_read_enable),
    .entry_read_address  (entry_read_address),
    .entry_read_data     (entry_read_data),
    .entry_write_enable  (entry_write_enable),
    .entry_write_address (entry_write_address),
    .inject              (inject),
    .inject_tag          (inject_tag),
    .hold_next           (hold_next),
    .slot_free           (slot_free),
    .lookup_valid        (lookup_valid),
    .lookup_tag          (lookup_tag),
    .lookup_live         (lookup_live),
    .lookup_mark         (lookup_mark),
    .retire_now          (retire_now),
    .retire_on_match     (retire_on_match),
    .retire_match        (retire_match),
    .retire_keep_age     (retire_keep_age),
    .count_event         (count_event),
    .busy                (checker_busy)
  );

endmodule
