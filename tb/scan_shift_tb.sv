// Scan shift bench for the placed netlist of tla_top (TOP_LEVEL) or tla_lane
`timescale 1ns / 1ps

module scan_shift_tb;

`ifdef TOP_LEVEL
  localparam int CHAINS = 21;
`else
  localparam int CHAINS = 4;
`endif
  localparam int MAX_CYCLES = 65536;
  localparam real HALF_PERIOD = 5.0;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

`ifdef TOP_LEVEL
  tla_top dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .desc0_valid (1'b0),
    .desc0_ready (),
    .desc0_data  (192'd0),
    .desc1_valid (1'b0),
    .desc1_ready (),
    .desc1_data  (192'd0),
    .desc2_valid (1'b0),
    .desc2_ready (),
    .desc2_data  (192'd0),
    .desc3_valid (1'b0),
    .desc3_ready (),
    .desc3_data  (192'd0),
    .evt_valid   (),
    .evt_ready   (1'b0),
    .evt_data    (),
    .pclk        (pclk),
    .presetn     (1'b1),
    .apb_paddr   (12'd0),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (),
    .apb_pready  (),
    .apb_pslverr (),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
`else
  tla_lane dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .req_valid    (1'b0),
    .req_data     (193'd0),
    .req_credit   (),
    .rdo_valid    (),
    .rdo_data     (),
    .rec_valid    (),
    .rec_ready    (1'b0),
    .rec_data     (),
    .cfg_class_en (4'hF),
    .scan_en      (1'b1),
    .test_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );
`endif

  logic [CHAINS-1:0] stimulus [MAX_CYCLES];
  int cycles;
  int response;
  string stimulus_file;
  string response_file;

  // Both clocks shift together at 100 MHz. scan_out is recorded before each
  // new scan_in bit, so a bit that enters at cycle c leaves at c + length.
  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || cycles < 1 || cycles > MAX_CYCLES)
      $fatal(1, "+cycles=N (1 to %0d) is required", MAX_CYCLES);
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("response=%s", response_file))
      $fatal(1, "+stimulus=FILE and +response=FILE are required");
    $readmemb(stimulus_file, stimulus, 0, cycles - 1);
    response = $fopen(response_file, "w");
    if (response == 0)
      $fatal(1, "cannot write %s", response_file);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      $fdisplay(response, "%b", scan_out);
      scan_in = stimulus[cycle];
      #(HALF_PERIOD);
      clk = 1'b1;
      pclk = 1'b1;
      #(HALF_PERIOD);
      clk = 1'b0;
      pclk = 1'b0;
    end

    $fdisplay(response, "end %0d", cycles);
    $fclose(response);
    $finish;
  end

endmodule
