// =============================================================================
// mrs_reset_xcheck_tb.v : four-state check of control outputs after reset
// =============================================================================

`timescale 1ns/1ps

module mrs_reset_xcheck_tb;

  reg core_clk = 1'b0;
  reg ring_clk = 1'b0;
  reg scan_clk = 1'b0;
  reg [3:0] rd_clk = 4'b0000;
  reg core_rst_n = 1'b0;
  reg ring_rst_n = 1'b0;
  reg [3:0] rd_rst_n = 4'b0000;
  reg checking = 1'b0;
  integer errors = 0;
  integer cycle = 0;

  // Clocks
  always #0.5 core_clk = ~core_clk;
  always #5 ring_clk = ~ring_clk;
  always #5 scan_clk = ~scan_clk;
  initial begin
    #0.13 forever #0.5 rd_clk[0] = ~rd_clk[0];
  end
  initial begin
    #0.37 forever #0.5 rd_clk[1] = ~rd_clk[1];
  end
  initial begin
    #0.61 forever #0.5 rd_clk[2] = ~rd_clk[2];
  end
  initial begin
    #0.89 forever #0.5 rd_clk[3] = ~rd_clk[3];
  end

  // Control outputs
  wire        host0_cmd_ready;
  wire        host1_cmd_ready;
  wire        host0_rdata_valid;
  wire        host1_rdata_valid;
  wire        host0_rdata_error;
  wire        host1_rdata_error;
  wire [3:0]  cs_n_p0;
  wire [3:0]  cs_n_p1;
  wire [55:0] ca_p0;
  wire [55:0] ca_p1;
  wire [3:0]  rddata_en;
  wire [3:0]  wrdata_en;
  wire        ring_out_valid;
  wire [39:0] scan_out;

  // Data outputs, not judged
  wire [319:0] host0_rdata;
  wire [319:0] host1_rdata;
  wire [639:0] wrdata;
  wire [255:0] loopback_out;
  wire [7:0]   ring_out_data;

  mrs_top dut (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .rd_clk0           (rd_clk[0]),
    .rd_clk1           (rd_clk[1]),
    .rd_clk2           (rd_clk[2]),
    .rd_clk3           (rd_clk[3]),
    .rd_rst0_n         (rd_rst_n[0]),
    .rd_rst1_n         (rd_rst_n[1]),
    .rd_rst2_n         (rd_rst_n[2]),
    .rd_rst3_n         (rd_rst_n[3]),
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n),
    .scan_clk          (scan_clk),
    .scan_mode         (1'b0),
    .scan_en           (1'b0),
    .scan_in           (40'd0),
    .scan_out          (scan_out),
    .host0_cmd_valid   (1'b0),
    .host0_cmd_ready   (host0_cmd_ready),
    .host0_cmd_frame   (48'd0),
    .host0_wdata_valid (1'b0),
    .host0_wdata       (320'd0),
    .host0_rdata_valid (host0_rdata_valid),
    .host0_rdata_error (host0_rdata_error),
    .host0_rdata       (host0_rdata),
    .host1_cmd_valid   (1'b0),
    .host1_cmd_ready   (host1_cmd_ready),
    .host1_cmd_frame   (48'd0),
    .host1_wdata_valid (1'b0),
    .host1_wdata       (320'd0),
    .host1_rdata_valid (host1_rdata_valid),
    .host1_rdata_error (host1_rdata_error),
    .host1_rdata       (host1_rdata),
    .dfi0_cs_n_p0      (cs_n_p0[0]),
    .dfi0_cs_n_p1      (cs_n_p1[0]),
    .dfi0_ca_p0        (ca_p0[13:0]),
    .dfi0_ca_p1        (ca_p1[13:0]),
    .dfi0_rddata_en    (rddata_en[0]),
    .dfi0_wrdata_en    (wrdata_en[0]),
    .dfi0_wrdata       (wrdata[159:0]),
    .dfi0_rddata_valid (1'b0),
    .dfi0_rddata       (160'd0),
    .dfi1_cs_n_p0      (cs_n_p0[1]),
    .dfi1_cs_n_p1      (cs_n_p1[1]),
    .dfi1_ca_p0        (ca_p0[27:14]),
    .dfi1_ca_p1        (ca_p1[27:14]),
    .dfi1_rddata_en    (rddata_en[1]),
    .dfi1_wrdata_en    (wrdata_en[1]),
    .dfi1_wrdata       (wrdata[319:160]),
    .dfi1_rddata_valid (1'b0),
    .dfi1_rddata       (160'd0),
    .dfi2_cs_n_p0      (cs_n_p0[2]),
    .dfi2_cs_n_p1      (cs_n_p1[2]),
    .dfi2_ca_p0        (ca_p0[41:28]),
    .dfi2_ca_p1        (ca_p1[41:28]),
    .dfi2_rddata_en    (rddata_en[2]),
    .dfi2_wrdata_en    (wrdata_en[2]),
    .dfi2_wrdata       (wrdata[479:320]),
    .dfi2_rddata_valid (1'b0),
    .dfi2_rddata       (160'd0),
    .dfi3_cs_n_p0      (cs_n_p0[3]),
    .dfi3_cs_n_p1      (cs_n_p1[3]),
    .dfi3_ca_p0        (ca_p0[55:42]),
    .dfi3_ca_p1        (ca_p1[55:42]),
    .dfi3_rddata_en    (rddata_en[3]),
    .dfi3_wrdata_en    (wrdata_en[3]),
    .dfi3_wrdata       (wrdata[639:480]),
    .dfi3_rddata_valid (1'b0),
    .dfi3_rddata       (160'd0),
    .loopback_in       (256'd0),
    .loopback_out      (loopback_out),
    .ring_in_valid     (1'b0),
    .ring_in_data      (8'd0),
    .ring_out_valid    (ring_out_valid),
    .ring_out_data     (ring_out_data)
  );

  // Unknown-value check
  wire [263:0] control = {host0_cmd_ready, host1_cmd_ready, host0_rdata_valid, host1_rdata_valid,
                          host0_rdata_error, host1_rdata_error, cs_n_p0, cs_n_p1, ca_p0, ca_p1,
                          rddata_en, wrdata_en, ring_out_valid, scan_out, 88'd0};

  always @(negedge core_clk) begin
    cycle = cycle + 1;
    if (checking && ^control === 1'bx) begin
      errors = errors + 1;
      if (errors <= 10) begin
        $display("XCHECK unknown control output at cycle %0d: %b", cycle, control[263:88]);
      end
    end
  end

  // Resets held together, then released
  initial begin
    #100;
    checking = 1'b1;
    #20;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    rd_rst_n = 4'b1111;
    #400;
    if (errors == 0) begin
      $display("XCHECK PASS: no control output unknown from 100 ns after reset to 520 ns");
    end else begin
      $display("XCHECK FAIL: %0d cycles with an unknown control output", errors);
    end
    $finish;
  end

endmodule
