`timescale 1ns/1ps

module pim_canceller_xcheck;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;
  int clk_edges = 0;
  int hclk_edges = 0;
  int failures = 0;
  logic clk_known = 1'b0;
  logic hclk_known = 1'b0;

  always #0.4705 clk = ~clk;

  initial begin
    #0.313;
    forever #1.25 hclk = ~hclk;
  end

  // data inputs stay unknown, controls idle
  wire [127:0] tx_tdata = 'x;
  wire [127:0] rx_tdata = 'x;
  wire [31:0] ahb_hwdata = 'x;
  wire [15:0] ahb_haddr = 'x;
  wire tx_tready;
  wire rx_tready;
  wire [127:0] fft_tdata;
  wire [1:0] fft_tuser;
  wire fft_tlast;
  wire fft_tvalid;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;
  wire irq;
  wire [8:0] scan_out;

  pim_canceller dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .tx_tdata(tx_tdata),
    .tx_tuser(1'b0),
    .tx_tvalid(1'b0),
    .tx_tready(tx_tready),
    .rx_tdata(rx_tdata),
    .rx_tuser(2'b00),
    .rx_tlast(1'b0),
    .rx_tvalid(1'b0),
    .rx_tready(rx_tready),
    .fft_tdata(fft_tdata),
    .fft_tuser(fft_tuser),
    .fft_tlast(fft_tlast),
    .fft_tvalid(fft_tvalid),
    .fft_tready(1'b1),
    .ahb_hsel(1'b0),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(2'b00),
    .ahb_hwrite(1'b0),
    .ahb_hsize(3'b010),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(1'b1),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .irq(irq),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(9'd0),
    .scan_out(scan_out)
  );

  // a domain is judged from its third edge under reset on
  always @(posedge clk) begin
    if (!rst_n)
      clk_edges <= clk_edges + 1;
    if (!rst_n && clk_edges >= 2)
      clk_known <= 1'b1;
  end

  always @(posedge hclk) begin
    if (!hresetn)
      hclk_edges <= hclk_edges + 1;
    if (!hresetn && hclk_edges >= 2)
      hclk_known <= 1'b1;
  end

  always @(posedge clk)
    if (clk_known && $isunknown({tx_tready, rx_tready, fft_tvalid, fft_tuser, fft_tlast, scan_out[7:0]})) begin
      failures = failures + 1;
      if (failures <= 8)
        $error("%0.3f ns: unknown clk output: tx_tready %b rx_tready %b fft_tvalid %b fft_tuser %b fft_tlast %b scan_out %b",
               $realtime, tx_tready, rx_tready, fft_tvalid, fft_tuser, fft_tlast, scan_out[7:0]);
    end

  always @(posedge hclk)
    if (hclk_known && $isunknown({ahb_hreadyout, ahb_hresp, irq, scan_out[8]})) begin
      failures = failures + 1;
      if (failures <= 8)
        $error("%0.3f ns: unknown hclk output: hreadyout %b hresp %b irq %b scan_out[8] %b",
               $realtime, ahb_hreadyout, ahb_hresp, irq, scan_out[8]);
    end

  // both resets, then each alone
  initial begin
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (20) @(posedge hclk);
    rst_n = 1'b1;
    hresetn = 1'b1;
    repeat (100) @(posedge clk);
    rst_n = 1'b0;
    repeat (20) @(posedge clk);
    rst_n = 1'b1;
    repeat (100) @(posedge hclk);
    hresetn = 1'b0;
    repeat (20) @(posedge hclk);
    hresetn = 1'b1;
    repeat (100) @(posedge hclk);
    if (!clk_known || !hclk_known)
      failures = failures + 1;
    if (failures == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL: %0d unknown samples", failures);
    $finish;
  end

endmodule
