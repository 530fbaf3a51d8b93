// Outrigger-MCE top level
module outrigger #(
  parameter int SETS = 128
) (
  // core clock and reset
  input  logic        clk,
  input  logic        rst_n,

  // ingress
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [63:0] in_data,
  input  logic        in_first,
  input  logic        in_last,
  input  logic [31:0] in_tag,

  // egress
  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_data,
  output logic        out_desc,
  output logic        out_last,

  // AXI4-Lite
  input  logic        aclk,
  input  logic        aresetn,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  // scan
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // Chains are stitched in the layout, so the RTL only ties the outputs.
  assign scan_out = '0;

  // Resets
  logic core_rst_n;
  logic core_rst_clocked_n;
  logic axi_rst_n;
  logic axi_rst_clocked_n;

  mce_reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n      (rst_n),
    .scan_en       (scan_en),
    .rst_out_n     (core_rst_n),
    .rst_clocked_n (core_rst_clocked_n)
  );

  mce_reset_sync u_axi_reset (
    .clk       (aclk),
    .rst_in_n      (aresetn),
    .scan_en       (scan_en),
    .rst_out_n     (axi_rst_n),
    .rst_clocked_n (axi_rst_clocked_n)
  );

  // Ingress
  logic        enable;
  logic [1:0]  slot_held;
  logic [1:0]  slot_draining;
  logic        drain_active;
  logic        drain_slot;
  logic [8:0]  drain_pairs;
  logic        in_write;
  logic        in_write_slot;
  logic [7:0]  in_write_addr;
  logic [63:0] in_write_even;
  logic [63:0] in_write_odd;
  logic        in_write_stall;
  logic        page_full;
  logic        page_full_slot;
  logic [31:0] tag0;
  logic [31:0] tag1;
  logic        ingress_busy;
  logic        page_in_event;
  logic        frame_error_event;

  mce_ingress u_ingress (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .in_valid          (in_valid),
    .in_ready          (in_ready),
    .in_data           (in_data),
    .in_first          (in_first),
    .in_last           (in_last),
    .in_tag            (in_tag),
    .enable            (enable),
    .slot_held         (slot_held),
    .slot_draining     (slot_draining),
    .drain_active      (drain_active),
    .drain_slot        (drain_slot),
    .drain_pairs       (drain_pairs),
    .write             (in_write),
    .write_slot        (in_write_slot),
    .write_addr        (in_write_addr),
    .write_even        (in_write_even),
    .write_odd         (in_write_odd),
    .write_stall       (in_write_stall),
    .page_full         (page_full),
    .page_full_slot    (page_full_slot),
    .tag0              (tag0),
    .tag1              (tag1),
    .busy              (ingress_busy),
    .page_in_event     (page_in_event),
    .frame_error_event (frame_error_event)
  );

  // Input page buffer, S0 and S1
  logic        compressing;
  logic [1:0]  out_free;
  logic        page_start;
  logic        page_start_slot;
  logic        page_end;
  logic        page_end_slot;
  logic        page_end_raw;
  logic        raw_read;
  logic        read_slot;
  logic [7:0]  read_addr;
  logic        drain_done;
  logic        drain_done_slot;
  logic [63:0] raw_even;
  logic [63:0] raw_odd;
  logic        s1_valid;
  logic [63:0] s1_phrase;
  logic        s1_first;
  logic        s1_last;

  mce_page_buffer u_page_buffer (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .write           (in_write),
    .write_slot      (in_write_slot),
    .write_addr      (in_write_addr),
    .write_even      (in_write_even),
    .write_odd       (in_write_odd),
    .write_stall     (in_write_stall),
    .page_full       (page_full),
    .page_full_slot  (page_full_slot),
    .slot_held       (slot_held),
    .slot_draining   (slot_draining),
    .compressing     (compressing),
    .out_free        (out_free),
    .page_start      (page_start),
    .page_start_slot (page_start_slot),
    .release_page    (page_end),
    .release_slot    (page_end_slot),
    .release_raw     (page_end_raw),
    .raw_read        (raw_read),
    .raw_read_slot   (read_slot),
    .raw_read_addr   (read_addr),
    .drain_done      (drain_done),
    .drain_done_slot (drain_done_slot),
    .raw_even        (raw_even),
    .raw_odd         (raw_odd),
    .s1_valid        (s1_valid),
    .s1_phrase       (s1_phrase),
    .s1_first        (s1_first),
    .s1_last         (s1_last)
  );

  // Match unit, S2 to S6
  logic        s6_valid;
  logic [67:0] s6_record;
  logic [6:0]  s6_length;
  logic        s6_last;

  // The packer starts a page from the previous page's last record, so the
  // matcher's first marker is left open.
  mce_matcher #(
    .SETS (SETS)
  ) u_matcher (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .s1_valid  (s1_valid),
    .s1_phrase (s1_phrase),
    .s1_first  (s1_first),
    .s1_last   (s1_last),
    .s6_valid  (s6_valid),
    .s6_record (s6_record),
    .s6_length (s6_length),
    .s6_first  (),
    .s6_last   (s6_last)
  );

  // Packer, S7 and S8
  logic        pack_slot;
  logic        pack_even;
  logic [7:0]  pack_even_addr;
  logic [63:0] pack_even_data;
  logic        pack_odd;
  logic [7:0]  pack_odd_addr;
  logic [63:0] pack_odd_data;
  logic        tail_write;
  logic        tail_slot;
  logic        tail_odd;
  logic [7:0]  tail_addr;
  logic [2:0]  tail_data;
  logic [31:0] desc_tag;
  logic [12:0] desc_length;
  logic        desc_push;
  logic        desc_push_slot;

  mce_packer u_packer (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .s6_valid        (s6_valid),
    .s6_record       (s6_record),
    .s6_length       (s6_length),
    .s6_last         (s6_last),
    .tag0            (tag0),
    .tag1            (tag1),
    .write_slot      (pack_slot),
    .write_even      (pack_even),
    .write_even_addr (pack_even_addr),
    .write_even_data (pack_even_data),
    .write_odd       (pack_odd),
    .write_odd_addr  (pack_odd_addr),
    .write_odd_data  (pack_odd_data),
    .tail_write      (tail_write),
    .tail_slot       (tail_slot),
    .tail_odd        (tail_odd),
    .tail_addr       (tail_addr),
    .tail_data       (tail_data),
    .page_end        (page_end),
    .page_end_slot   (page_end_slot),
    .page_end_raw    (page_end_raw),
    .desc_tag        (desc_tag),
    .desc_length     (desc_length),
    .desc_push       (desc_push),
    .desc_push_slot  (desc_push_slot)
  );

  // Output buffer
  logic        words_read;
  logic [63:0] words_even;
  logic [63:0] words_odd;
  logic        page_sent;
  logic        page_sent_slot;

  mce_out_buffer u_out_buffer (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .write_slot      (pack_slot),
    .write_even      (pack_even),
    .write_even_addr (pack_even_addr),
    .write_even_data (pack_even_data),
    .write_odd       (pack_odd),
    .write_odd_addr  (pack_odd_addr),
    .write_odd_data  (pack_odd_data),
    .tail_write      (tail_write),
    .tail_slot       (tail_slot),
    .tail_odd        (tail_odd),
    .tail_addr       (tail_addr),
    .tail_data       (tail_data),
    .read            (words_read),
    .read_slot       (read_slot),
    .read_addr       (read_addr),
    .read_even       (words_even),
    .read_odd        (words_odd),
    .page_start      (page_start),
    .page_start_slot (page_start_slot),
    .page_sent       (page_sent),
    .page_sent_slot  (page_sent_slot),
    .out_free        (out_free)
  );

  // Egress
  logic        egress_busy;
  logic        page_out_event;
  logic        page_raw_event;
  logic        bytes_event;
  logic [12:0] bytes;

  mce_egress u_egress (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .out_valid       (out_valid),
    .out_ready       (out_ready),
    .out_data        (out_data),
    .out_desc        (out_desc),
    .out_last        (out_last),
    .desc_write      (page_end),
    .desc_slot       (page_end_slot),
    .desc_tag        (desc_tag),
    .desc_length     (desc_length),
    .desc_raw        (page_end_raw),
    .desc_push       (desc_push),
    .desc_push_slot  (desc_push_slot),
    .read_words      (words_read),
    .read_raw        (raw_read),
    .read_slot       (read_slot),
    .read_addr       (read_addr),
    .words_even      (words_even),
    .words_odd       (words_odd),
    .raw_even        (raw_even),
    .raw_odd         (raw_odd),
    .drain_active    (drain_active),
    .drain_slot      (drain_slot),
    .drain_pairs     (drain_pairs),
    .drain_done      (drain_done),
    .drain_done_slot (drain_done_slot),
    .page_sent       (page_sent),
    .page_sent_slot  (page_sent_slot),
    .busy            (egress_busy),
    .page_out_event  (page_out_event),
    .page_raw_event  (page_raw_event),
    .bytes_event     (bytes_event),
    .bytes           (bytes)
  );

  // Counters and status
  logic [31:0] pages_in;
  logic [31:0] pages_out;
  logic [31:0] pages_raw;
  logic [31:0] bytes_out;
  logic [31:0] frame_errors;
  logic        core_busy;

  mce_counters u_counters (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .page_in_event     (page_in_event),
    .frame_error_event (frame_error_event),
    .page_out_event    (page_out_event),
    .page_raw_event    (page_raw_event),
    .bytes_event       (bytes_event),
    .bytes             (bytes),
    .pages_in          (pages_in),
    .pages_out         (pages_out),
    .pages_raw         (pages_raw),
    .bytes_out         (bytes_out),
    .frame_errors      (frame_errors)
  );

  // A page stays in the core until its descriptor is queued, two cycles
  // after its input slot is released.
  assign core_busy = compressing | page_end | desc_push;

  // Registers
  mce_csr u_csr (
    .aclk               (aclk),
    .rst_n              (axi_rst_n),
    .rst_clocked_n      (axi_rst_clocked_n),
    .scan_en            (scan_en),
    .s_axi_awaddr       (s_axi_awaddr),
    .s_axi_awvalid      (s_axi_awvalid),
    .s_axi_awready      (s_axi_awready),
    .s_axi_wdata        (s_axi_wdata),
    .s_axi_wstrb        (s_axi_wstrb),
    .s_axi_wvalid       (s_axi_wvalid),
    .s_axi_wready       (s_axi_wready),
    .s_axi_bresp        (s_axi_bresp),
    .s_axi_bvalid       (s_axi_bvalid),
    .s_axi_bready       (s_axi_bready),
    .s_axi_araddr       (s_axi_araddr),
    .s_axi_arvalid      (s_axi_arvalid),
    .s_axi_arready      (s_axi_arready),
    .s_axi_rdata        (s_axi_rdata),
    .s_axi_rresp        (s_axi_rresp),
    .s_axi_rvalid       (s_axi_rvalid),
    .s_axi_rready       (s_axi_rready),
    .core_rst_clocked_n (core_rst_clocked_n),
    .status             ({egress_busy, core_busy, ingress_busy}),
    .pages_in           (pages_in),
    .pages_out          (pages_out),
    .pages_raw          (pages_raw),
    .bytes_out          (bytes_out),
    .frame_errors       (frame_errors),
    .enable             (enable)
  );

endmodule
