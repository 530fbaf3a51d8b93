// The AXI4-Lite registers serve one write and one read at a time. A write is
// taken once its address and data are both valid, with the two readies raised
// together for one cycle. A read is taken while arready is high, and its data
// is registered at that edge straight from the registers and the clk-domain
// counters.
module mce_csr (
  input  logic        aclk,
  input  logic        rst_n,
  input  logic        rst_clocked_n,
  input  logic        scan_en,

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

  input  logic        core_rst_clocked_n,
  input  logic [2:0]  status,
  input  logic [31:0] pages_in,
  input  logic [31:0] pages_out,
  input  logic [31:0] pages_raw,
  input  logic [31:0] bytes_out,
  input  logic [31:0] frame_errors,

  output logic        enable
);

  localparam logic [31:0] ID = 32'h4D434531;
  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;

  // Write handshake
  // One flop drives both readies, since they always rise and fall together.
  logic write_ready;
  logic write_seen;
  logic write_take;

  assign write_seen = s_axi_awvalid & s_axi_wvalid & !write_ready & !s_axi_bvalid;
  assign write_take = write_ready & s_axi_awvalid & s_axi_wvalid;
  assign s_axi_awready = write_ready;
  assign s_axi_wready = write_ready;

  always_ff @(posedge aclk or negedge rst_n) begin
    if (!rst_n)
      write_ready <= 1'b0;
    else
      write_ready <= write_seen;
  end

  always_ff @(posedge aclk or negedge rst_n) begin
    if (!rst_n)
      s_axi_bvalid <= 1'b0;
    else if (write_take)
      s_axi_bvalid <= 1'b1;
    else if (s_axi_bready)
      s_axi_bvalid <= 1'b0;
  end

  always_ff @(posedge aclk) begin
    if (!rst_n)
      s_axi_bresp <= OKAY;
    else if (write_take)
      s_axi_bresp <= s_axi_awaddr[11:5] == 7'd0 ? OKAY : SLVERR;
  end

  // CTRL
  // The reset reaches CTRL, its clock gate and ENABLE only through the
  // registered reset, so ENABLE changes at aclk edges alone, as it does for a
  // write. CTRL returns to its reset value at the second aclk edge after
  // aresetn falls.
  logic       ctrl_write;
  logic       ctrl_clk;
  logic       ctrl_enable;
  logic [7:0] scratch;

  assign ctrl_write = write_take & s_axi_awaddr[11:2] == 10'd1;

  mce_clock_gate u_ctrl_gate (
    .clk         (aclk),
    .enable      (ctrl_write | !rst_clocked_n),
    .test_enable (scan_en),
    .gated_clk   (ctrl_clk)
  );

  always_ff @(posedge ctrl_clk) begin
    if (!rst_clocked_n) begin
      ctrl_enable <= 1'b1;
      scratch <= '0;
    end else begin
      if (s_axi_wstrb[0])
        ctrl_enable <= s_axi_wdata[0];
      if (s_axi_wstrb[1])
        scratch <= s_axi_wdata[15:8];
    end
  end

  assign enable = ctrl_enable;

  // Read handshake
  logic read_take;
  logic read_busy;

  assign read_take = s_axi_arvalid & s_axi_arready;
  assign read_busy = read_take | (s_axi_rvalid & !s_axi_rready);

  always_ff @(posedge aclk or negedge rst_n) begin
    if (!rst_n)
      s_axi_arready <= 1'b0;
    else
      s_axi_arready <= !read_busy;
  end

  always_ff @(posedge aclk or negedge rst_n) begin
    if (!rst_n)
      s_axi_rvalid <= 1'b0;
    else
      s_axi_rvalid <= read_busy;
  end

  // Read data
  // Core registers read as 0 while the core is in reset. The core reset comes
  // registered, so a read taken at the first clk edge after rst_n falls
  // returns the value from before that edge.
  logic [31:0] read_value;
  logic [31:0] core_value;
  logic        read_clk;

  always_comb begin
    case (s_axi_araddr[4:2])
      3'd2:
        core_value = {29'd0, status};
      3'd3:
        core_value = pages_in;
      3'd4:
        core_value = pages_out;
      3'd5:
        core_value = pages_raw;
      3'd6:
        core_value = bytes_out;
      default:
        core_value = frame_errors;
    endcase
  end

  always_comb begin
    if (s_axi_araddr[11:5] != 7'd0)
      read_value = '0;
    else if (s_axi_araddr[4:2] == 3'd0)
      read_value = ID;
    else if (s_axi_araddr[4:2] == 3'd1)
      read_value = {16'd0, scratch, 7'd0, ctrl_enable};
    else if (!core_rst_clocked_n)
      read_value = '0;
    else
      read_value = core_value;
  end

  mce_clock_gate u_read_gate (
    .clk         (aclk),
    .enable      (read_take | !rst_clocked_n),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (!rst_clocked_n) begin
      s_axi_rdata <= '0;
      s_axi_rresp <= OKAY;
    end else begin
      s_axi_rdata <= read_value;
      s_axi_rresp <= s_axi_araddr[11:5] == 7'd0 ? OKAY : SLVERR;
    end
  end

endmodule
