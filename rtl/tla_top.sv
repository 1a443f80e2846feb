// GTP-U tunnel loss analyzer, top level. Each link's ingress steers its
// descriptors by TEID to one of four lanes through per-lane crossbar outputs
// that spend the lane's credits. Records from the lanes are merged, buffered
// in the event macros and streamed out on the evt port. The APB slave on pclk
// reaches the registers, counters and context readout on clk.
module tla_top #(
  parameter int SKID_DEPTH = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         desc0_valid,
  output logic         desc0_ready,
  input  logic [191:0] desc0_data,
  input  logic         desc1_valid,
  output logic         desc1_ready,
  input  logic [191:0] desc1_data,
  input  logic         desc2_valid,
  output logic         desc2_ready,
  input  logic [191:0] desc2_data,
  input  logic         desc3_valid,
  output logic         desc3_ready,
  input  logic [191:0] desc3_data,
  output logic         evt_valid,
  input  logic         evt_ready,
  output logic [63:0]  evt_data,
  input  logic         pclk,
  input  logic         presetn,
  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  // APB3 completion needs no penable here, because pready is registered and
  // an access is captured from psel alone
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         apb_penable,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  input  logic         scan_en,
  input  logic         test_mode,
  // Bits 20:16 belong to the top's own chains, which are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [20:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [20:0]  scan_out
);

  if (SKID_DEPTH < 1 || SKID_DEPTH > 4) begin : g_depth_check
    $error("SKID_DEPTH must be 1 to 4");
  end

  // Resets
  logic rst_sync_n;
  logic apb_rst_n;
  logic apb_clk_rst_n;
  logic east_rst_n;
  logic [3:0] lane_rst_n;

  tla_reset_sync u_rst_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_sync_n)
  );

  tla_reset_sync u_apb_rst_sync (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .test_mode (test_mode),
    .rst_n_out (apb_rst_n)
  );

  tla_reset_sync u_apb_clk_rst_sync (
    .clk       (clk),
    .rst_n_in  (presetn),
    .test_mode (test_mode),
    .rst_n_out (apb_clk_rst_n)
  );

  // The east region takes a registered copy of the clk reset
  always_ff @(posedge clk) begin
    east_rst_n <= rst_sync_n;
  end

  // Links
  logic [3:0]        desc_valid;
  logic [3:0]        desc_ready;
  logic [3:0][191:0] desc_data;
  logic [3:0][3:0]   head_request;
  logic [3:0][191:0] head_data;
  logic [3:0]        head_grant;
  logic [3:0]        desc_accepted;
  logic [3:0]        desc_stalled;
  logic              lanes_ready;

  assign desc_valid = {desc3_valid, desc2_valid, desc1_valid, desc0_valid};
  assign desc_data = {desc3_data, desc2_data, desc1_data, desc0_data};
  assign desc0_ready = desc_ready[0];
  assign desc1_ready = desc_ready[1];
  assign desc2_ready = desc_ready[2];
  assign desc3_ready = desc_ready[3];

  tla_ingress #(
    .SKID_DEPTH (SKID_DEPTH)
  ) u_ingress0 (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .scan_en      (scan_en),
    .enable       (lanes_ready),
    .desc_valid   (desc_valid[0]),
    .desc_ready   (desc_ready[0]),
    .desc_data    (desc_data[0]),
    .head_request (head_request[0]),
    .head_data    (head_data[0]),
    .head_grant   (head_grant[0]),
    .accepted     (desc_accepted[0]),
    .stalled      (desc_stalled[0])
  );

  tla_ingress #(
    .SKID_DEPTH (SKID_DEPTH)
  ) u_ingress1 (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .scan_en      (scan_en),
    .enable       (lanes_ready),
    .desc_valid   (desc_valid[1]),
    .desc_ready   (desc_ready[1]),
    .desc_data    (desc_data[1]),
    .head_request (head_request[1]),
    .head_data    (head_data[1]),
    .head_grant   (head_grant[1]),
    .accepted     (desc_accepted[1]),
    .stalled      (desc_stalled[1])
  );

  tla_ingress #(
    .SKID_DEPTH (SKID_DEPTH)
  ) u_ingress2 (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .scan_en      (scan_en),
    .enable       (lanes_ready),
    .desc_valid   (desc_valid[2]),
    .desc_ready   (desc_ready[2]),
    .desc_data    (desc_data[2]),
    .head_request (head_request[2]),
    .head_data    (head_data[2]),
    .head_grant   (head_grant[2]),
    .accepted     (desc_accepted[2]),
    .stalled      (desc_stalled[2])
  );

  tla_ingress #(
    .SKID_DEPTH (SKID_DEPTH)
  ) u_ingress3 (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .scan_en      (scan_en),
    .enable       (lanes_ready),
    .desc_valid   (desc_valid[3]),
    .desc_ready   (desc_ready[3]),
    .desc_data    (desc_data[3]),
    .head_request (head_request[3]),
    .head_data    (head_data[3]),
    .head_grant   (head_grant[3]),
    .accepted     (desc_accepted[3]),
    .stalled      (desc_stalled[3])
  );

  // Crossbar outputs and lanes
  logic [3:0][3:0]   lane_request;
  logic [3:0][3:0]   lane_grant;
  logic [3:0]        rdo_issue;
  logic [13:0]       rdo_command;
  logic [3:0]        req_valid;
  logic [3:0][192:0] req_data;
  logic [3:0][1:0]   req_credit;
  logic [3:0]        lane_rdo_valid;
  logic [3:0][63:0]  lane_rdo_data;
  logic [3:0]        rdo_valid;
  logic [3:0][63:0]  rdo_data;
  logic [3:0][4:0]   credits;
  logic [3:0]        initialized;
  logic [3:0]        rec_valid;
  logic [3:0]        rec_ready;
  logic [3:0][63:0]  rec_data;
  logic [3:0]        class_en;
  logic [3:0][3:0]   lane_class_en;
  logic [15:0]       lane_scan_out;

  for (genvar link = 0; link < 4; link++) begin : g_link
    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
      assign lane_request[lane][link] = head_request[link][lane];
    end
    assign head_grant[link] = lane_grant[0][link] | lane_grant[1][link] | lane_grant[2][link] | lane_grant[3][link];
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n)
      lanes_ready <= 1'b0;
    else
      lanes_ready <= &initialized;
  end

  tla_xbar u_xbar0 (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .lane_rst_n     (lane_rst_n[0]),
    .class_en       (class_en),
    .lane_class_en  (lane_class_en[0]),
    .head_request   (lane_request[0]),
    .head_data      (head_data),
    .head_grant     (lane_grant[0]),
    .rdo_issue      (rdo_issue[0]),
    .rdo_select     (rdo_command),
    .req_valid      (req_valid[0]),
    .req_data       (req_data[0]),
    .req_credit     (req_credit[0]),
    .lane_rdo_valid (lane_rdo_valid[0]),
    .lane_rdo_data  (lane_rdo_data[0]),
    .rdo_valid      (rdo_valid[0]),
    .rdo_data       (rdo_data[0]),
    .credits        (credits[0]),
    .initialized    (initialized[0])
  );

  tla_xbar u_xbar1 (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .lane_rst_n     (lane_rst_n[1]),
    .class_en       (class_en),
    .lane_class_en  (lane_class_en[1]),
    .head_request   (lane_request[1]),
    .head_data      (head_data),
    .head_grant     (lane_grant[1]),
    .rdo_issue      (rdo_issue[1]),
    .rdo_select     (rdo_command),
    .req_valid      (req_valid[1]),
    .req_data       (req_data[1]),
    .req_credit     (req_credit[1]),
    .lane_rdo_valid (lane_rdo_valid[1]),
    .lane_rdo_data  (lane_rdo_data[1]),
    .rdo_valid      (rdo_valid[1]),
    .rdo_data       (rdo_data[1]),
    .credits        (credits[1]),
    .initialized    (initialized[1])
  );

  tla_xbar u_xbar2 (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .lane_rst_n     (lane_rst_n[2]),
    .class_en       (class_en),
    .lane_class_en  (lane_class_en[2]),
    .head_request   (lane_request[2]),
    .head_data      (head_data),
    .head_grant     (lane_grant[2]),
    .rdo_issue      (rdo_issue[2]),
    .rdo_select     (rdo_command),
    .req_valid      (req_valid[2]),
    .req_data       (req_data[2]),
    .req_credit     (req_credit[2]),
    .lane_rdo_valid (lane_rdo_valid[2]),
    .lane_rdo_data  (lane_rdo_data[2]),
    .rdo_valid      (rdo_valid[2]),
    .rdo_data       (rdo_data[2]),
    .credits        (credits[2]),
    .initialized    (initialized[2])
  );

  tla_xbar u_xbar3 (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .lane_rst_n     (lane_rst_n[3]),
    .class_en       (class_en),
    .lane_class_en  (lane_class_en[3]),
    .head_request   (lane_request[3]),
    .head_data      (head_data),
    .head_grant     (lane_grant[3]),
    .rdo_issue      (rdo_issue[3]),
    .rdo_select     (rdo_command),
    .req_valid      (req_valid[3]),
    .req_data       (req_data[3]),
    .req_credit     (req_credit[3]),
    .lane_rdo_valid (lane_rdo_valid[3]),
    .lane_rdo_data  (lane_rdo_data[3]),
    .rdo_valid      (rdo_valid[3]),
    .rdo_data       (rdo_data[3]),
    .credits        (credits[3]),
    .initialized    (initialized[3])
  );

  tla_lane u_lane0 (
    .clk          (clk),
    .rst_n        (lane_rst_n[0]),
    .req_valid    (req_valid[0]),
    .req_data     (req_data[0]),
    .req_credit   (req_credit[0]),
    .rdo_valid    (lane_rdo_valid[0]),
    .rdo_data     (lane_rdo_data[0]),
    .rec_valid    (rec_valid[0]),
    .rec_ready    (rec_ready[0]),
    .rec_data     (rec_data[0]),
    .cfg_class_en (lane_class_en[0]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[3:0]),
    .scan_out     (lane_scan_out[3:0])
  );

  tla_lane u_lane1 (
    .clk          (clk),
    .rst_n        (lane_rst_n[1]),
    .req_valid    (req_valid[1]),
    .req_data     (req_data[1]),
    .req_credit   (req_credit[1]),
    .rdo_valid    (lane_rdo_valid[1]),
    .rdo_data     (lane_rdo_data[1]),
    .rec_valid    (rec_valid[1]),
    .rec_ready    (rec_ready[1]),
    .rec_data     (rec_data[1]),
    .cfg_class_en (lane_class_en[1]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[7:4]),
    .scan_out     (lane_scan_out[7:4])
  );

  tla_lane u_lane2 (
    .clk          (clk),
    .rst_n        (lane_rst_n[2]),
    .req_valid    (req_valid[2]),
    .req_data     (req_data[2]),
    .req_credit   (req_credit[2]),
    .rdo_valid    (lane_rdo_valid[2]),
    .rdo_data     (lane_rdo_data[2]),
    .rec_valid    (rec_valid[2]),
    .rec_ready    (rec_ready[2]),
    .rec_data     (rec_data[2]),
    .cfg_class_en (lane_class_en[2]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[11:8]),
    .scan_out     (lane_scan_out[11:8])
  );

  tla_lane u_lane3 (
    .clk          (clk),
    .rst_n        (lane_rst_n[3]),
    .req_valid    (req_valid[3]),
    .req_data     (req_data[3]),
    .req_credit   (req_credit[3]),
    .rdo_valid    (lane_rdo_valid[3]),
    .rdo_data     (lane_rdo_data[3]),
    .rec_valid    (rec_valid[3]),
    .rec_ready    (rec_ready[3]),
    .rec_data     (rec_data[3]),
    .cfg_class_en (lane_class_en[3]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[15:12]),
    .scan_out     (lane_scan_out[15:12])
  );

  // Event path
  logic        merge_valid;
  logic [63:0] merge_data;
  logic        buffer_ready;
  logic [1:0]  evt_count_select;
  logic [31:0] evt_count_value;

  tla_rec_merge u_rec_merge (
    .clk       (clk),
    .rst_n     (east_rst_n),
    .scan_en   (scan_en),
    .rec_valid (rec_valid),
    .rec_ready (rec_ready),
    .rec_data  (rec_data),
    .out_valid (merge_valid),
    .out_data  (merge_data),
    .out_ready (buffer_ready)
  );

  tla_evt_buffer u_evt_buffer (
    .clk        (clk),
    .rst_n      (east_rst_n),
    .port_rst_n (rst_sync_n),
    .scan_en    (scan_en),
    .in_valid   (merge_valid),
    .in_data    (merge_data),
    .in_ready   (buffer_ready),
    .evt_valid  (evt_valid),
    .evt_ready  (evt_ready),
    .evt_data   (evt_data)
  );

  tla_evt_count u_evt_count (
    .clk       (clk),
    .rst_n     (east_rst_n),
    .evt_valid (evt_valid),
    .evt_ready (evt_ready),
    .evt_class (evt_data[2:0]),
    .select    (evt_count_select),
    .value     (evt_count_value)
  );

  // APB
  tla_apb u_apb (
    .pclk             (pclk),
    .apb_rst_n        (apb_rst_n),
    .clk              (clk),
    .rst_n            (rst_sync_n),
    .apb_clk_rst_n    (apb_clk_rst_n),
    .scan_en          (scan_en),
    .apb_paddr        (apb_paddr),
    .apb_psel         (apb_psel),
    .apb_pwrite       (apb_pwrite),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .lanes_ready      (lanes_ready),
    .credits          (credits),
    .desc_accepted    (desc_accepted),
    .desc_stalled     (desc_stalled),
    .evt_count_select (evt_count_select),
    .evt_count_value  (evt_count_value),
    .class_en         (class_en),
    .rdo_issue        (rdo_issue),
    .rdo_command      (rdo_command),
    .rdo_valid        (rdo_valid),
    .rdo_data         (rdo_data)
  );

  // Scan outputs are held at 0 in functional mode
  assign scan_out = {5'd0, lane_scan_out & {16{scan_en}}};

endmodule
