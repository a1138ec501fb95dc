// Kilauea-DET shared constants and types
package kdet_pkg;

  // size parameter: complex MAC lanes per unit (1 or 2)
  localparam int LANES = 2;

  // block organisation
  localparam int ANTENNAS      = 32;
  localparam int USERS         = 8;
  localparam int PARTITIONS    = 4;
  localparam int SLOTS         = 24;
  localparam int LOCAL_SLOTS   = 6;
  localparam int TONES_PER_GROUP = 48;

  // table layout inside a partition
  localparam int H_WORDS_PER_SLOT = 128;
  localparam int G_WORDS_PER_SLOT = 40;
  localparam int STAGE_WORDS_PER_TONE = 16;
  localparam int STAGE_TONES = 8;

  // table-write targets
  localparam logic [1:0] TW_H      = 2'd0;
  localparam logic [1:0] TW_G      = 2'd1;
  localparam logic [1:0] TW_CONFIG = 2'd2;

  // channel-estimate packet types
  localparam logic [3:0] PKT_CONFIG = 4'h1;
  localparam logic [3:0] PKT_H      = 4'h2;

  // m_llr_tuser flag bits
  localparam int FLAG_SAMPLE = 0;
  localparam int FLAG_TABLE  = 1;
  localparam int FLAG_SAT    = 2;
  localparam int FLAG_ORDER  = 3;

endpackage
