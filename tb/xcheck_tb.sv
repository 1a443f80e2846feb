// Four-state reset benches of tla_top (xcheck_top_tb) and tla_lane (xcheck_lane_tb) for Icarus
`timescale 1ns / 1ps

module xcheck_top_tb;

  localparam real CLK_PERIOD = 1.111;
  localparam real PCLK_PERIOD = 10.0;
  localparam int RESET_CYCLES = 40;
  localparam int INIT_LIMIT = 400;
  localparam int APB_LIMIT = 400;
  localparam int REPORT_LIMIT = 20;
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_CLASS_EN = 12'h008;
  localparam logic [11:0] REG_RDO_CMD = 12'h010;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  logic [3:0] desc_valid = '0;
  logic [191:0] desc_data [4];
  wire [3:0] desc_ready;
  wire evt_valid;
  logic evt_ready = 1'b1;
  wire [63:0] evt_data;
  logic [11:0] apb_paddr = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire [20:0] scan_out;

  tla_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .desc0_valid (desc_valid[0]),
    .desc0_ready (desc_ready[0]),
    .desc0_data  (desc_data[0]),
    .desc1_valid (desc_valid[1]),
    .desc1_ready (desc_ready[1]),
    .desc1_data  (desc_data[1]),
    .desc2_valid (desc_valid[2]),
    .desc2_ready (desc_ready[2]),
    .desc2_data  (desc_data[2]),
    .desc3_valid (desc_valid[3]),
    .desc3_ready (desc_ready[3]),
    .desc3_data  (desc_data[3]),
    .evt_valid   (evt_valid),
    .evt_ready   (evt_ready),
    .evt_data    (evt_data),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (21'd0),
    .scan_out    (scan_out)
  );

  always #(CLK_PERIOD / 2.0) clk = ~clk;
  always #(PCLK_PERIOD / 2.0) pclk = ~pclk;

  // Unknown outputs
  // Each output is sampled mid-cycle of its own clock, from the first edge
  // of that clock after its reset fell.
  string phase = "reset";
  bit clk_started = 1'b0;
  bit pclk_started = 1'b0;
  int clk_samples = 0;
  int pclk_samples = 0;
  int unknown_samples = 0;

  task automatic unknown(input string name, input string value);
    unknown_samples++;
    if (unknown_samples <= REPORT_LIMIT)
      $display("unknown %s = %s at %0.3f ns (%s)", name, value, $realtime, phase);
  endtask

  int accepted = 0;
  int events = 0;

  always @(posedge clk) begin
    if (!rst_n)
      clk_started <= 1'b1;
    for (int link = 0; link < 4; link++)
      accepted += int'(desc_valid[link] && desc_ready[link] === 1'b1);
    events <= events + int'(evt_valid === 1'b1 && evt_ready);
  end

  always @(posedge pclk) begin
    if (!presetn)
      pclk_started <= 1'b1;
  end

  always @(negedge clk) begin
    if (clk_started) begin
      clk_samples++;
      for (int link = 0; link < 4; link++)
        if ($isunknown(desc_ready[link]))
          unknown($sformatf("desc%0d_ready", link), $sformatf("%b", desc_ready[link]));
      if ($isunknown(evt_valid))
        unknown("evt_valid", $sformatf("%b", evt_valid));
      if ($isunknown(scan_out))
        unknown("scan_out", $sformatf("%b", scan_out));
    end
  end

  always @(negedge pclk) begin
    if (pclk_started) begin
      pclk_samples++;
      if ($isunknown(apb_pready))
        unknown("apb_pready", $sformatf("%b", apb_pready));
      if ($isunknown(apb_pslverr))
        unknown("apb_pslverr", $sformatf("%b", apb_pslverr));
    end
  end

  task automatic finish(input string problem);
    if (problem != "")
      $display("XCHECK FAIL tla_top: %s", problem);
    else if (unknown_samples != 0)
      $display("XCHECK FAIL tla_top: %0d unknown samples in %0d clk and %0d pclk samples",
               unknown_samples, clk_samples, pclk_samples);
    else
      $display("XCHECK PASS tla_top: %0d clk and %0d pclk samples, no unknown control output %s",
               clk_samples, pclk_samples, $sformatf("(%0d descriptors, %0d events)", accepted, events));
    $finish;
  endtask

  // APB master, driven at the falling edge of pclk
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error);
    int waited = 0;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(negedge pclk);
    apb_penable = 1'b1;
    @(posedge pclk);
    while (apb_pready !== 1'b1) begin
      waited++;
      if (waited > APB_LIMIT)
        finish($sformatf("APB access to %h did not complete", address));
      @(posedge pclk);
    end
    rdata = apb_prdata;
    error = apb_pslverr === 1'b1;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // Two rounds over four tunnels per link, the second with a GTP-U gap. Most
  // of these tunnels share bearer sets, so evictions come with the gap events.
  function automatic logic [191:0] descriptor(input int link, input int index);
    logic [191:0] word = '0;
    word[31:0] = 32'h0001_0000 + 32'(link * 16 + index % 4);
    word[47:32] = 16'(100 + 2 * (index / 4));
    word[48] = 1'b1;
    word[49] = index[0];
    word[50] = 1'b1;
    word[70:51] = 20'(link * 64 + index % 4);
    word[102:71] = 32'(5000 + 1000 * (index / 4));
    word[134:103] = 32'd1;
    word[150:135] = 16'd100;
    word[158:151] = 8'h10;
    word[190:159] = 32'(index * 3);
    return word;
  endfunction

  task automatic send_link(input int link, input int count);
    for (int index = 0; index < count; index++) begin
      @(negedge clk);
      desc_valid[link] = 1'b1;
      desc_data[link] = descriptor(link, index);
      @(posedge clk);
      while (desc_ready[link] !== 1'b1)
        @(posedge clk);
    end
    @(negedge clk);
    desc_valid[link] = 1'b0;
  endtask

  logic [31:0] rdata;
  bit error;
  int waited;

  initial begin
    // Both resets with both clocks running
    // The resets fall before the first clock edge rather than start low.
    // Asynchronous reset in the RTL acts on the falling edge, and a reset
    // held low from time 0 has none.
    for (int link = 0; link < 4; link++)
      desc_data[link] = '0;
    #0.1;
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    @(negedge pclk);
    presetn = 1'b1;

    // Lane initialization
    phase = "initialization";
    waited = 0;
    while (desc_ready !== 4'hF) begin
      @(negedge clk);
      waited++;
      if (waited > INIT_LIMIT)
        finish($sformatf("desc_ready is %b after %0d cycles", desc_ready, INIT_LIMIT));
    end

    // Registers
    phase = "traffic";
    waited = 0;
    do begin
      apb_access(1'b0, REG_STATUS, '0, rdata, error);
      waited++;
      if (waited > 20)
        finish("STATUS kept failing after initialization");
    end while (error || rdata[0] !== 1'b1);
    apb_access(1'b0, REG_ID, '0, rdata, error);
    apb_access(1'b1, REG_CLASS_EN, 32'hF, rdata, error);

    // Traffic on every link, a readout, and evt_ready toggling
    fork
      send_link(0, 8);
      send_link(1, 8);
      send_link(2, 8);
      send_link(3, 8);
      apb_access(1'b1, REG_RDO_CMD, 32'h0000_1004, rdata, error);
      repeat (200) begin
        @(negedge clk);
        evt_ready = $urandom_range(0, 3) != 0;
      end
    join

    phase = "idle";
    evt_ready = 1'b1;
    repeat (200) @(negedge clk);
    finish("");
  end

endmodule


module xcheck_lane_tb;

  localparam real CLK_PERIOD = 1.111;
  localparam int RESET_CYCLES = 8;
  localparam int INIT_LIMIT = 400;
  localparam int REPORT_LIMIT = 20;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic req_valid = 1'b0;
  logic [192:0] req_data = '0;
  wire [1:0] req_credit;
  wire rdo_valid;
  wire [63:0] rdo_data;
  wire rec_valid;
  logic rec_ready = 1'b1;
  wire [63:0] rec_data;
  wire [3:0] scan_out;

  tla_lane dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .req_valid    (req_valid),
    .req_data     (req_data),
    .req_credit   (req_credit),
    .rdo_valid    (rdo_valid),
    .rdo_data     (rdo_data),
    .rec_valid    (rec_valid),
    .rec_ready    (rec_ready),
    .rec_data     (rec_data),
    .cfg_class_en (4'hF),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (4'd0),
    .scan_out     (scan_out)
  );

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  // Unknown outputs, sampled mid-cycle from the first clk edge on
  string phase = "reset";
  bit started = 1'b0;
  int samples = 0;
  int unknown_samples = 0;
  int credits = 0;

  task automatic unknown(input string name, input string value);
    unknown_samples++;
    if (unknown_samples <= REPORT_LIMIT)
      $display("unknown %s = %s at %0.3f ns (%s)", name, value, $realtime, phase);
  endtask

  int records = 0;
  int readout_beats = 0;

  always @(posedge clk) begin
    if (!rst_n)
      started <= 1'b1;
    if (rst_n && !$isunknown(req_credit))
      credits <= credits + int'(req_credit) - int'(req_valid && !req_data[192]);
    records <= records + int'(rec_valid === 1'b1 && rec_ready);
    readout_beats <= readout_beats + int'(rdo_valid === 1'b1);
  end

  always @(negedge clk) begin
    if (started) begin
      samples++;
      if ($isunknown(req_credit))
        unknown("req_credit", $sformatf("%b", req_credit));
      if ($isunknown(rdo_valid))
        unknown("rdo_valid", $sformatf("%b", rdo_valid));
      if ($isunknown(rec_valid))
        unknown("rec_valid", $sformatf("%b", rec_valid));
    end
  end

  task automatic finish(input string problem);
    if (problem != "")
      $display("XCHECK FAIL tla_lane: %s", problem);
    else if (unknown_samples != 0)
      $display("XCHECK FAIL tla_lane: %0d unknown samples in %0d clk samples", unknown_samples, samples);
    else
      $display("XCHECK PASS tla_lane: %0d clk samples, no unknown control output (%0d records, %0d readout beats)",
               samples, records, readout_beats);
    $finish;
  endtask

  // Requests go out only against credits. Every fourth is a readout, which
  // takes none (flow table, set 0, way 0).
  function automatic logic [192:0] request(input int index);
    logic [192:0] word = '0;
    if (index % 4 == 3) begin
      word[192] = 1'b1;
      word[13:0] = 14'd1;
    end else begin
      word[31:0] = 32'h0002_0000 + 32'(index % 3);
      word[47:32] = 16'(200 + index + index / 4);
      word[48] = 1'b1;
      word[50] = 1'b1;
      word[70:51] = 20'(index % 3);
      word[102:71] = 32'(9000 + 50 * index);
      word[150:135] = 16'd40;
      word[158:151] = 8'h10;
      word[190:159] = 32'(index);
    end
    return word;
  endfunction

  int waited;
  int sent;

  initial begin
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;

    // Initialization hands 16 credits to the top
    phase = "initialization";
    waited = 0;
    while (credits < 16) begin
      @(negedge clk);
      waited++;
      if (waited > INIT_LIMIT)
        finish($sformatf("%0d credits after %0d cycles", credits, INIT_LIMIT));
    end

    // Requests with rec_ready toggling
    phase = "traffic";
    sent = 0;
    while (sent < 24) begin
      @(negedge clk);
      rec_ready = $urandom_range(0, 2) != 0;
      req_valid = 1'b0;
      if (credits > 0) begin
        req_valid = 1'b1;
        req_data = request(sent);
        sent++;
      end
    end
    @(negedge clk);
    req_valid = 1'b0;

    phase = "idle";
    rec_ready = 1'b1;
    repeat (100) @(negedge clk);
    finish("");
  end

endmodule
