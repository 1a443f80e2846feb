// APB3 slave on pclk. ID and every access that fails decoding complete here
// without wait states. Any other access is held in the request bank and
// passed to the clk domain with a four-phase request and acknowledge, and it
// carries a token that alternates from one such access to the next.
module tla_apb_slave (
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        scan_en,
  // Address bits 1:0 and write data above bit 13 reach no register
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        request,
  output logic        request_token,
  output logic [4:0]  request_word,
  output logic        request_write,
  output logic [13:0] request_data,
  input  logic        acknowledge,
  input  logic [31:0] response_data,
  input  logic        response_error
);

  localparam logic [31:0] ID_VALUE = 32'h544C_4101;

  typedef enum logic [1:0] {
    IDLE,
    PENDING,
    DONE
  } state_t;

  state_t      state;
  logic        ready;
  logic [9:0]  word;
  logic        id_read;
  logic        clk_read;
  logic        clk_write;
  logic        needs_clk;
  logic        capture;
  logic        local_done;
  logic        remote_done;
  logic        request_clk;
  logic        read_data_clk;
  logic [31:0] read_data_next;

  // Decode
  assign word = apb_paddr[11:2];
  assign id_read = !apb_pwrite && word == 10'd0;
  assign clk_read = (word >= 10'd1 && word <= 10'd8)
                 || (word >= 10'd16 && word <= 10'd19)
                 || (word >= 10'd24 && word <= 10'd31);
  assign clk_write = word == 10'd2 || word == 10'd4;
  assign needs_clk = apb_pwrite ? clk_write : clk_read;

  assign capture = state == IDLE && apb_psel;
  assign local_done = capture && !needs_clk;
  assign remote_done = state == PENDING && request && acknowledge;

  // The port also takes the synchronized reset, because the ready register
  // only clears at the first edge of a reset, and an access completed at that
  // edge would complete in a slave that is in reset
  assign apb_pready = ready && rst_n;

  // Access state
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      state <= IDLE;
      request <= 1'b0;
      request_token <= 1'b0;
      ready <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (local_done) begin
            ready <= 1'b1;
            apb_pslverr <= !id_read;
            state <= DONE;
          end else if (capture) begin
            state <= PENDING;
          end
        end
        PENDING: begin
          if (!request && !acknowledge) begin
            request <= 1'b1;
            request_token <= !request_token;
          end else if (remote_done) begin
            request <= 1'b0;
            ready <= 1'b1;
            apb_pslverr <= response_error;
            state <= DONE;
          end
        end
        default: begin
          ready <= 1'b0;
          apb_pslverr <= 1'b0;
          state <= IDLE;
        end
      endcase
    end
  end

  // Request bank, held while the request crosses
  tla_clock_gate u_request_gate (
    .clk         (pclk),
    .enable      (capture && needs_clk),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_word <= word[4:0];
    request_write <= apb_pwrite;
    request_data <= apb_pwdata[13:0];
  end

  // Read data bank
  assign read_data_next = remote_done ? response_data : (id_read ? ID_VALUE : 32'd0);

  tla_clock_gate u_read_data_gate (
    .clk         (pclk),
    .enable      (local_done || remote_done || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    if (!rst_n)
      apb_prdata <= '0;
    else
      apb_prdata <= read_data_next;
  end

endmodule
