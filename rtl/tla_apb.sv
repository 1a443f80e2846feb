// APB slave: pclk side, clk-side registers and the handshake between them
module tla_apb (
  input  logic            pclk,
  input  logic            apb_rst_n,
  input  logic            clk,
  input  logic            rst_n,
  input  logic            apb_clk_rst_n,
  input  logic            scan_en,
  input  logic [11:0]     apb_paddr,
  input  logic            apb_psel,
  input  logic            apb_pwrite,
  input  logic [31:0]     apb_pwdata,
  output logic [31:0]     apb_prdata,
  output logic            apb_pready,
  output logic            apb_pslverr,
  input  logic            lanes_ready,
  input  logic [3:0][4:0] credits,
  input  logic [3:0]      desc_accepted,
  input  logic [3:0]      desc_stalled,
  output logic [1:0]      evt_count_select,
  input  logic [31:0]     evt_count_value,
  output logic [3:0]      class_en,
  output logic [3:0]      rdo_issue,
  output logic [13:0]     rdo_command,
  input  logic [3:0]      rdo_valid,
  input  logic [3:0][63:0] rdo_data
);

  logic        request;
  logic        request_clk;
  logic        request_token;
  logic [4:0]  request_word;
  logic        request_write;
  logic [13:0] request_data;
  logic        acknowledge;
  logic        acknowledge_pclk;
  logic [31:0] response_data;
  logic        response_error;

  tla_apb_slave u_slave (
    .pclk           (pclk),
    .rst_n          (apb_rst_n),
    .scan_en        (scan_en),
    .apb_paddr      (apb_paddr),
    .apb_psel       (apb_psel),
    .apb_pwrite     (apb_pwrite),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .request        (request),
    .request_token  (request_token),
    .request_word   (request_word),
    .request_write  (request_write),
    .request_data   (request_data),
    .acknowledge    (acknowledge_pclk),
    .response_data  (response_data),
    .response_error (response_error)
  );

  // Handshake synchronizers. The request and response banks stay stable
  // while their strobe crosses.
  tla_sync2 #(
    .WIDTH (1)
  ) u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_clk)
  );

  tla_sync2 #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk (pclk),
    .d   (acknowledge),
    .q   (acknowledge_pclk)
  );

  tla_apb_regs u_regs (
    .clk              (clk),
    .rst_n            (rst_n),
    .apb_rst_n        (apb_clk_rst_n),
    .scan_en          (scan_en),
    .request          (request_clk),
    .request_token    (request_token),
    .request_word     (request_word),
    .request_write    (request_write),
    .request_data     (request_data),
    .acknowledge      (acknowledge),
    .response_data    (response_data),
    .response_error   (response_error),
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

endmodule
