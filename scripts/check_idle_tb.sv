// Idle run of a netlist: clocks running, both resets pulsed, every input at rest
`timescale 1ns/1ps

module idle_tb;

  localparam int RESET_ACTED_EDGES = 4;
  localparam int SHOWN_UNKNOWNS    = 5;

  logic         core_clk   = 1'b0;
  logic         reg_clk    = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         reg_rst_n  = 1'b1;
  wire          bin0_ready;
  wire          bin1_ready;
  wire          trk_ready;
  wire          rec_valid;
  wire          rec_last;
  wire  [127:0] rec_data;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  wire  [31:0]  scan_out;

  // The receiver stays ready, so that nothing is held back at the east port
  tianguan_ccc dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .bin0_valid (1'b0),
    .bin0_ready (bin0_ready),
    .bin0_data  ('0),
    .bin0_last  (1'b0),
    .bin1_valid (1'b0),
    .bin1_ready (bin1_ready),
    .bin1_data  ('0),
    .bin1_last  (1'b0),
    .trk_valid  (1'b0),
    .trk_ready  (trk_ready),
    .trk_data   ('0),
    .trk_last   (1'b0),
    .rec_valid  (rec_valid),
    .rec_ready  (1'b1),
    .rec_data   (rec_data),
    .rec_last   (rec_last),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .reg_req    (1'b0),
    .reg_ack    (reg_ack),
    .reg_we     (1'b0),
    .reg_addr   ('0),
    .reg_wdata  ('0),
    .reg_rdata  (reg_rdata),
    .scan_clk0  (1'b0),
    .scan_clk1  (1'b0),
    .scan_clk2  (1'b0),
    .scan_clk3  (1'b0),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    ('0),
    .scan_out   (scan_out)
  );

  real   period_ns;
  int    cycles;
  string stage;
  bit    checking = 1'b0;
  int    samples  = 0;
  int    unknowns = 0;

  // Clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.693;
    forever begin
      #(period_ns / 2.0) core_clk = 1'b1;
      #(period_ns / 2.0) core_clk = 1'b0;
    end
  end

  initial
    forever begin
      #5 reg_clk = 1'b1;
      #5 reg_clk = 1'b0;
    end

  // Control outputs, sampled in the middle of every core clock period
  always @(negedge core_clk) begin
    if (checking) begin
      samples++;
      if ($isunknown({bin0_ready, bin1_ready, trk_ready, rec_valid, rec_last, reg_ack, scan_out})) begin
        unknowns++;
        if (unknowns <= SHOWN_UNKNOWNS) begin
          $display("idle: unknown control output at %.3f ns: bin0_ready %b bin1_ready %b trk_ready %b rec_valid %b rec_last %b reg_ack %b scan_out %h",
                   $realtime, bin0_ready, bin1_ready, trk_ready, rec_valid, rec_last, reg_ack, scan_out);
        end
      end
    end
  end

  initial begin
    realtime first_sample;
    realtime reg_release;

    if (!$value$plusargs("cycles=%d", cycles)) cycles = 1000;
    if (!$value$plusargs("stage=%s", stage)) stage = "netlist";

    // Both resets are asserted without a clock edge, and released at a falling edge of their clock
    #0.1;
    core_rst_n = 1'b0;
    reg_rst_n  = 1'b0;
    repeat (RESET_ACTED_EDGES) @(posedge core_clk);
    @(negedge core_clk);
    checking     = 1'b1;
    first_sample = $realtime;
    repeat (4) @(negedge reg_clk);
    reg_rst_n   = 1'b1;
    reg_release = $realtime;
    repeat (8) @(negedge core_clk);
    core_rst_n = 1'b1;
    $display("idle: reg_rst_n released at %.3f ns, core_rst_n at %.3f ns, core clock period %.3f ns",
             reg_release, $realtime, period_ns);

    repeat (cycles) @(posedge core_clk);
    @(negedge core_clk);
    #0.001;
    checking = 1'b0;

    $display("idle: %0d samples of the control outputs from %.3f to %.3f ns, %0d with an unknown bit",
             samples, first_sample, $realtime, unknowns);
    $display("FIGURE unknown_control_samples_%s %0d", stage, unknowns);
    if (unknowns != 0) begin
      $fatal(1, "idle: fail, a control output is unknown after reset");
    end
    $display("idle: pass, every control output known from reset to %0d core cycles after its release", cycles);
    $finish;
  end

endmodule
