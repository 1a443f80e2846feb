// Event buffer. Events from the merge go straight into the four-entry staging
// while both macro banks are empty and no macro read is in flight, and into the
// 512-entry FIFO otherwise, with even entries in bank 0 and odd entries in
// bank 1. The staging feeds a two-entry skid at the evt port, and evt_ready
// only drives that skid's load enables, so everything behind it sees a
// registered ready.
module tla_evt_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [63:0] in_data,
  output logic        in_ready,
  output logic        evt_valid,
  input  logic        evt_ready,
  output logic [63:0] evt_data
);

  localparam logic [9:0] MACRO_ENTRIES = 10'd512;
  localparam logic [2:0] STAGE_ENTRIES = 3'd4;

  // Macro FIFO state
  logic [8:0]  write_pointer;
  logic [8:0]  read_pointer;
  logic [9:0]  macro_count;
  logic        read_in_flight;
  logic        read_bank;
  logic [1:0]  bank_enable;
  logic [1:0]  bank_write;
  logic [7:0]  bank_address [2];
  logic [63:0] bank_read_data [2];

  // Staging state
  logic [63:0] stage_data [4];
  logic [3:0]  stage_clk;
  logic [1:0]  stage_write_pointer;
  logic [1:0]  stage_read_pointer;
  logic [2:0]  stage_count;
  logic [2:0]  stage_used;
  logic        stage_write;
  logic        stage_pop;
  logic [63:0] stage_write_data;
  logic [63:0] stage_head;

  // Output skid state
  logic        out_valid;
  logic        skid_valid;
  logic [63:0] skid_data;
  logic        out_load;
  logic        out_clk;
  logic        out_reset_n;

  logic        bypass_allowed;
  logic        read_allowed;
  logic        bypass [2];
  logic        macro_write [2];
  logic        read_issue [2];
  logic [8:0]  write_pointer_next [2];
  logic [8:0]  read_pointer_next [2];
  logic [9:0]  macro_count_next [2];
  logic [2:0]  stage_count_next [2];

  // Staging slots left after this edge, counting a read whose data lands now
  assign stage_pop = stage_count != 3'd0 && !skid_valid;
  assign stage_used = stage_count + {2'd0, read_in_flight} - {2'd0, stage_pop};

  assign bypass_allowed = macro_count == 10'd0 && !read_in_flight && stage_used != STAGE_ENTRIES;
  assign read_allowed = macro_count != 10'd0 && stage_used != STAGE_ENTRIES;

  // Both outcomes of a clock step are computed from registers, one without
  // and one with an incoming event, and in_valid only indexes them, because it
  // comes late from the merge arbiter
  always_comb begin
    for (int incoming = 0; incoming < 2; incoming++) begin
      bypass[incoming] = incoming == 1 && bypass_allowed;
      macro_write[incoming] = incoming == 1 && !bypass_allowed;

      // A read that meets a write on the same bank waits for the next cycle
      read_issue[incoming] = read_allowed && !(macro_write[incoming] && write_pointer[0] == read_pointer[0]);

      write_pointer_next[incoming] = write_pointer + 9'(macro_write[incoming]);
      read_pointer_next[incoming] = read_pointer + 9'(read_issue[incoming]);
      case ({macro_write[incoming], read_issue[incoming]})
        2'b10:   macro_count_next[incoming] = macro_count + 10'd1;
        2'b01:   macro_count_next[incoming] = macro_count - 10'd1;
        default: macro_count_next[incoming] = macro_count;
      endcase
      stage_count_next[incoming] = stage_count + 3'(read_in_flight || bypass[incoming]) - 3'(stage_pop);
    end
  end

  // Macro banks
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    assign bank_write[bank] = macro_write[in_valid] && write_pointer[0] == 1'(bank);
    assign bank_enable[bank] = bank_write[bank] || (read_issue[in_valid] && read_pointer[0] == 1'(bank));
    assign bank_address[bank] = bank_write[bank] ? write_pointer[8:1] : read_pointer[8:1];
  end

  tla_evt_ram u_evt_ram0 (
    .clk         (clk),
    .test_enable (scan_en),
    .enable      (bank_enable[0]),
    .write       (bank_write[0]),
    .address     (bank_address[0]),
    .write_data  (in_data),
    .read_data   (bank_read_data[0])
  );

  tla_evt_ram u_evt_ram1 (
    .clk         (clk),
    .test_enable (scan_en),
    .enable      (bank_enable[1]),
    .write       (bank_write[1]),
    .address     (bank_address[1]),
    .write_data  (in_data),
    .read_data   (bank_read_data[1])
  );

  // in_ready is taken from the count before this edge's moves, which keeps
  // the count adder out of the ready path and still fills all 512 entries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      macro_count <= '0;
      read_in_flight <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      write_pointer <= write_pointer_next[in_valid];
      read_pointer <= read_pointer_next[in_valid];
      macro_count <= macro_count_next[in_valid];
      read_in_flight <= read_issue[in_valid];
      in_ready <= macro_count < MACRO_ENTRIES - 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    read_bank <= read_pointer[0];
  end

  // Staging
  assign stage_write = read_in_flight || bypass[in_valid];
  assign stage_write_data = read_in_flight ? bank_read_data[read_bank] : in_data;
  assign stage_head = stage_data[stage_read_pointer];

  for (genvar entry = 0; entry < 4; entry++) begin : g_stage
    logic [63:0] data;

    tla_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_write && stage_write_pointer == 2'(entry)),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[entry])
    );

    always_ff @(posedge stage_clk[entry]) begin
      data <= stage_write_data;
    end

    assign stage_data[entry] = data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_write_pointer <= '0;
      stage_read_pointer <= '0;
      stage_count <= '0;
    end else begin
      if (stage_write)
        stage_write_pointer <= stage_write_pointer + 2'd1;
      if (stage_pop)
        stage_read_pointer <= stage_read_pointer + 2'd1;
      stage_count <= stage_count_next[in_valid];
    end
  end

  // Output skid
  assign out_load = !out_valid || evt_ready;

  // The port valids also take the undelayed reset, so that out_valid drops at
  // the first edge of a reset rather than after the east reset register
  assign out_reset_n = rst_n && port_rst_n;

  // The port itself drops as soon as the reset asserts, so that no event is
  // taken at an edge that finds the clk domain in reset
  assign evt_valid = out_valid && port_rst_n;

  always_ff @(posedge clk) begin
    if (!out_reset_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      out_valid <= !out_load || skid_valid || stage_pop;
      skid_valid <= !out_load && (skid_valid || stage_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (!skid_valid)
      skid_data <= stage_head;
  end

  // evt_ready reaches the port register through its clock gate enable only
  tla_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load && (skid_valid || stage_pop)),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    evt_data <= skid_valid ? skid_data : stage_head;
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
      assert (!(macro_write[in_valid] && macro_count == MACRO_ENTRIES))
        else $error("write into a full event FIFO");
      assert (stage_count + {2'd0, read_in_flight} <= STAGE_ENTRIES)
        else $error("staging overrun");
      assert (!(in_valid && !in_ready))
        else $error("event pushed while not ready");
    end
  end

endmodule
