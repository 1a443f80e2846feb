// Lookup of one two-way table in MT.
// Each way is rebuilt from the youngest in-flight write to its set and way,
// or taken from the macro when there is none. The request one slot ahead has
// not finished its update, but its way, tag and age are known, so it takes
// part in hit and victim here while its data is merged in UP.
module tla_lane_lookup #(
  parameter int ENTRY_WIDTH = 64
) (
  input  logic                        readout,
  input  logic                        readout_way,

  input  logic [1:0]                  read_valid,
  input  logic [1:0]                  read_match,
  input  logic [1:0][3:0]             read_idle,
  input  logic [1:0][ENTRY_WIDTH-1:0] read_entry,

  // Requests one to four slots ahead, nearest first, except pred_entry,
  // which starts at the second
  input  logic [3:0]                  pred_write,
  input  logic [3:0]                  pred_way,
  input  logic [3:0]                  pred_set_equal,
  input  logic [3:0]                  pred_tag_equal,
  input  logic [3:0][3:0]             pred_idle,
  input  logic [2:0][ENTRY_WIDTH-1:0] pred_entry,

  output logic                        hit,
  output logic                        way,
  output logic                        same_as_prev,
  output logic [ENTRY_WIDTH-1:0]      entry
);

  logic [1:0][3:0]             slot_match;
  logic [1:0]                  way_valid;
  logic [1:0]                  way_match;
  logic [1:0][3:0]             way_idle;
  logic [1:0][ENTRY_WIDTH-1:0] way_entry;
  logic                        victim;

  // Rebuild both ways
  for (genvar w = 0; w < 2; w++) begin : g_way
    for (genvar k = 0; k < 4; k++) begin : g_pred
      assign slot_match[w][k] = pred_write[k] & pred_set_equal[k] & (pred_way[k] == w[0]);
    end

    assign way_valid[w] = |slot_match[w] | read_valid[w];

    assign way_match[w] = slot_match[w][0] ? pred_tag_equal[0]
                        : slot_match[w][1] ? pred_tag_equal[1]
                        : slot_match[w][2] ? pred_tag_equal[2]
                        : slot_match[w][3] ? pred_tag_equal[3]
                        : read_match[w];

    assign way_idle[w] = slot_match[w][0] ? pred_idle[0]
                       : slot_match[w][1] ? pred_idle[1]
                       : slot_match[w][2] ? pred_idle[2]
                       : slot_match[w][3] ? pred_idle[3]
                       : read_idle[w];

    assign way_entry[w] = slot_match[w][1] ? pred_entry[0]
                        : slot_match[w][2] ? pred_entry[1]
                        : slot_match[w][3] ? pred_entry[2]
                        : read_entry[w];
  end

  // Hit, victim and way
  assign hit = ~readout & (way_match[0] | way_match[1]);

  assign victim = ~way_valid[0] ? 1'b0
                : ~way_valid[1] ? 1'b1
                : way_idle[1] > way_idle[0];

  assign way = readout ? readout_way
             : hit ? way_match[1]
             : victim;

  assign same_as_prev = (readout | hit) & (way ? slot_match[1][0] : slot_match[0][0]);
  assign entry = way ? way_entry[1] : way_entry[0];

endmodule
