// ---------------------------------------------------------------------
// pse_pkg.sv  Shared constants, record layout and rate table
// ---------------------------------------------------------------------

package pse_pkg;

  // -------------------------------------------------------------------
  // Banks and rows
  // -------------------------------------------------------------------

  localparam int BANKS      = 9;
  localparam int ROW_WIDTH  = 128;
  localparam int ROWS       = 256;
  localparam int MAX_OPEN   = 8;

  localparam logic [1:0] PHASE_LOAD  = 2'd0;
  localparam logic [1:0] PHASE_RUN   = 2'd1;
  localparam logic [1:0] PHASE_STORE = 2'd2;

  // -------------------------------------------------------------------
  // Candidate record fields
  // -------------------------------------------------------------------

  localparam int DISTORTION_LSB = 0;
  localparam int COEF_RATE_LSB  = 32;
  localparam int SYMBOL_LSB     = 56;
  localparam int NSYMBOLS_LSB   = 60;
  localparam int ROW_LSB        = 65;
  localparam int TAG_LSB        = 73;
  localparam int LEVEL_LSB      = 77;
  localparam int END_BIT        = 80;
  localparam int SPLIT_BIT      = 81;
  localparam int DECIDE_BIT     = 82;
  localparam int SB_END_BIT     = 83;
  localparam int STORE_BIT      = 84;
  localparam int BLOCK_LSB      = 85;
  localparam int RESERVED_LSB   = 93;

  // Record as queued for a lane
  typedef struct packed {
    logic        first;
    logic        last;
    logic [7:0]  row;
    logic [4:0]  nsymbols;
    logic [3:0]  symbol;
    logic [23:0] coef_rate;
    logic [31:0] distortion;
  } lane_record_t;

  localparam int LANE_RECORD_WIDTH = $bits(lane_record_t);

  // -------------------------------------------------------------------
  // Fraction table of the symbol rate
  // -------------------------------------------------------------------

  // Entry i is round(512 * log2(1 + i/128)), halves rounded up.
  localparam logic [8:0] LOG_FRACTION [128] = '{
    9'd0, 9'd6, 9'd11, 9'd17, 9'd23, 9'd28, 9'd34, 9'd39,
    9'd45, 9'd50, 9'd56, 9'd61, 9'd66, 9'd71, 9'd77, 9'd82,
    9'd87, 9'd92, 9'd97, 9'd102, 9'd107, 9'd112, 9'd117, 9'd122,
    9'd127, 9'd132, 9'd137, 9'd141, 9'd146, 9'd151, 9'd156, 9'd160,
    9'd165, 9'd169, 9'd174, 9'd179, 9'd183, 9'd188, 9'd192, 9'd196,
    9'd201, 9'd205, 9'd210, 9'd214, 9'd218, 9'd223, 9'd227, 9'd231,
    9'd235, 9'd239, 9'd244, 9'd248, 9'd252, 9'd256, 9'd260, 9'd264,
    9'd268, 9'd272, 9'd276, 9'd280, 9'd284, 9'd288, 9'd292, 9'd296,
    9'd300, 9'd303, 9'd307, 9'd311, 9'd315, 9'd318, 9'd322, 9'd326,
    9'd330, 9'd333, 9'd337, 9'd341, 9'd344, 9'd348, 9'd351, 9'd355,
    9'd359, 9'd362, 9'd366, 9'd369, 9'd373, 9'd376, 9'd380, 9'd383,
    9'd387, 9'd390, 9'd393, 9'd397, 9'd400, 9'd403, 9'd407, 9'd410,
    9'd413, 9'd417, 9'd420, 9'd423, 9'd426, 9'd430, 9'd433, 9'd436,
    9'd439, 9'd442, 9'd446, 9'd449, 9'd452, 9'd455, 9'd458, 9'd461,
    9'd464, 9'd467, 9'd470, 9'd474, 9'd477, 9'd480, 9'd483, 9'd486,
    9'd489, 9'd492, 9'd494, 9'd497, 9'd500, 9'd503, 9'd506, 9'd509
  };

endpackage
