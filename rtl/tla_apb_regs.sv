// APB registers on clk. An access handed over from pclk is captured, executed
// and answered through the acknowledge, and it completes with an error while
// the clk domain is in reset or initializing. The access state is reset only
// by presetn, so that it can still answer during a clk reset, and the readout
// state only by rst_n, so that a readout issued before a presetn reset is
// tracked until it returns and then dropped.
module tla_apb_regs (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            apb_rst_n,
  input  logic            scan_en,
  input  logic            request,
  input  logic            request_token,
  input  logic [4:0]      request_word,
  input  logic            request_write,
  input  logic [13:0]     request_data,
  output logic            acknowledge,
  output logic [31:0]     response_data,
  output logic            response_error,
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

  localparam logic [4:0] STATUS = 5'd1;
  localparam logic [4:0] CLASS_EN = 5'd2;
  localparam logic [4:0] CREDITS = 5'd3;
  localparam logic [4:0] RDO_CMD = 5'd4;

  // Reads wait for the event count to come back across the south channel
  localparam logic [1:0] READ_WAIT = 2'd2;

  typedef enum logic [2:0] {
    DRAIN,
    IDLE,
    EXECUTE,
    READ,
    READOUT_ISSUE,
    READOUT_WAIT,
    ACKNOWLEDGE
  } state_t;

  state_t            state;
  logic [1:0]        wait_count;
  logic              ready;
  logic              capture;
  logic              finish;
  logic              finish_error;
  logic              access_clk;
  logic              response_clk;
  logic [4:0]        access_word;
  logic              access_write;
  logic [13:0]       access_data;
  logic              access_token;
  logic [31:0]       read_value;

  logic              config_clk;
  logic              class_en_write;
  logic              command_write;

  logic              readout_outstanding;
  logic              readout_token;
  logic [1:0]        readout_lane;
  logic              readout_flow;
  logic              readout_beat;
  logic              beat_valid;
  logic [63:0]       beat_data;
  logic              beat_taken;
  logic              beat_capture;
  logic              beat_last;
  logic              readout_done;
  logic [63:0]       readout_low;
  logic [63:0]       readout_high;
  logic [1:0]        readout_data_clk;

  logic [3:0][31:0]  desc_count;
  logic [3:0]        stall_capture;
  logic [3:0][31:0]  stall_count;
  logic [31:0]       evt_count;

  assign ready = rst_n && lanes_ready;
  assign capture = state == IDLE && request;

  // Access bank
  tla_clock_gate u_access_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_word <= request_word;
    access_write <= request_write;
    access_data <= request_data;
    access_token <= request_token;
  end

  assign evt_count_select = access_word[1:0];

  // Access state
  always_comb begin
    finish = 1'b0;
    finish_error = 1'b0;
    case (state)
      EXECUTE: begin
        finish = !ready || (access_write && access_word == CLASS_EN);
        finish_error = !ready;
      end
      READ: begin
        finish = !ready || wait_count == 2'd0;
        finish_error = !ready;
      end
      READOUT_ISSUE, READOUT_WAIT: begin
        finish = !ready || readout_done;
        finish_error = !ready;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!apb_rst_n) begin
      state <= DRAIN;
      acknowledge <= 1'b0;
      wait_count <= '0;
    end else if (finish) begin
      state <= ACKNOWLEDGE;
      acknowledge <= 1'b1;
    end else begin
      case (state)
        DRAIN: begin
          if (!request)
            state <= IDLE;
        end
        IDLE: begin
          if (request)
            state <= EXECUTE;
        end
        EXECUTE: begin
          wait_count <= READ_WAIT;
          if (access_write)
            state <= READOUT_ISSUE;
          else
            state <= READ;
        end
        READ: begin
          wait_count <= wait_count - 2'd1;
        end
        READOUT_ISSUE: begin
          if (!readout_outstanding)
            state <= READOUT_WAIT;
        end
        ACKNOWLEDGE: begin
          if (!request) begin
            state <= IDLE;
            acknowledge <= 1'b0;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Response bank, held while the acknowledge crosses
  tla_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (finish),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_error <= finish_error;
    response_data <= (finish_error || access_write) ? 32'd0 : read_value;
  end

  // Read multiplexer
  always_comb begin
    read_value = '0;
    case (access_word)
      STATUS:   read_value = {31'd0, lanes_ready};
      CLASS_EN: read_value = {28'd0, class_en};
      CREDITS:  read_value = {12'd0, credits[3], credits[2], credits[1], credits[0]};
      RDO_CMD:  read_value = {18'd0, rdo_command};
      5'd5:     read_value = readout_low[31:0];
      5'd6:     read_value = readout_low[63:32];
      5'd7:     read_value = readout_high[31:0];
      5'd8:     read_value = readout_high[63:32];
      5'd16, 5'd17, 5'd18, 5'd19: read_value = evt_count;
      5'd24:    read_value = desc_count[0];
      5'd25:    read_value = desc_count[1];
      5'd26:    read_value = desc_count[2];
      5'd27:    read_value = desc_count[3];
      5'd28:    read_value = stall_count[0];
      5'd29:    read_value = stall_count[1];
      5'd30:    read_value = stall_count[2];
      5'd31:    read_value = stall_count[3];
      default:  read_value = '0;
    endcase
  end

  // Configuration bank
  assign class_en_write = state == EXECUTE && ready && access_write && access_word == CLASS_EN;
  assign command_write = state == READOUT_ISSUE && ready && !readout_outstanding;

  tla_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (class_en_write || command_write || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      class_en <= 4'hF;
      rdo_command <= '0;
    end else begin
      if (class_en_write)
        class_en <= access_data[3:0];
      if (command_write)
        rdo_command <= access_data[13:0];
    end
  end

  // Readout issue and return
  assign beat_valid = rdo_valid[readout_lane];
  assign beat_data = rdo_data[readout_lane];
  assign beat_taken = readout_outstanding && beat_valid;
  assign beat_last = !readout_flow || readout_beat;
  assign beat_capture = beat_taken && state == READOUT_WAIT && readout_token == access_token;
  assign readout_done = beat_capture && beat_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      readout_outstanding <= 1'b0;
      readout_beat <= 1'b0;
      rdo_issue <= '0;
    end else begin
      rdo_issue <= command_write ? (4'b0001 << access_data[13:12]) : 4'b0000;
      if (command_write) begin
        readout_outstanding <= 1'b1;
        readout_beat <= 1'b0;
      end else if (beat_taken) begin
        readout_outstanding <= !beat_last;
        readout_beat <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (command_write) begin
      readout_token <= access_token;
      readout_lane <= access_data[13:12];
      readout_flow <= access_data[0];
    end
  end

  // Readout data bank, low and high halves
  tla_clock_gate u_readout_low_gate (
    .clk         (clk),
    .enable      ((beat_capture && !readout_beat) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (readout_data_clk[0])
  );

  tla_clock_gate u_readout_high_gate (
    .clk         (clk),
    .enable      ((beat_capture && beat_last) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (readout_data_clk[1])
  );

  always_ff @(posedge readout_data_clk[0]) begin
    if (!rst_n)
      readout_low <= '0;
    else
      readout_low <= beat_data;
  end

  // A bearer entry has one beat and clears the upper half
  always_ff @(posedge readout_data_clk[1]) begin
    if (!rst_n || !readout_flow)
      readout_high <= '0;
    else
      readout_high <= beat_data;
  end

  // Counters
  for (genvar link = 0; link < 4; link++) begin : g_desc_count
    tla_apb_counter u_desc_count (
      .clk       (clk),
      .rst_n     (rst_n),
      .increment (desc_accepted[link]),
      .value     (desc_count[link])
    );
  end

  // Stall flags from the ingress units, registered at this end of the west
  // region, so each count lags its port by two cycles
  always_ff @(posedge clk) begin
    if (!rst_n)
      stall_capture <= '0;
    else
      stall_capture <= desc_stalled;
  end

  for (genvar link = 0; link < 4; link++) begin : g_desc_stall
    tla_apb_counter u_stall_count (
      .clk       (clk),
      .rst_n     (rst_n),
      .increment (stall_capture[link]),
      .value     (stall_count[link])
    );
  end

  // Event count, registered at this end of the channel
  always_ff @(posedge clk) begin
    evt_count <= evt_count_value;
  end

  // Checks start once a reset has been seen, because a random power-up
  // state can break them before the reset has acted
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      checks_armed <= 1'b1;
  end

  // Rules
  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (!(command_write && readout_outstanding))
        else $error("second readout issued");
    end
  end

endmodule
