// Sizes and field positions shared by every unit of the decompress and reorder unit.
package dru_pkg;

  // SIZING
  localparam int ENGINES          = 2;
  localparam int SLOTS            = 128;
  localparam int SLOTS_PER_ENGINE = (ENGINES == 2) ? 64 : 32;
  localparam int MSHRS            = 16;
  localparam int PARKED           = 16;

  // HOST AND MEMORY FIELDS
  localparam int TAG_BITS   = 8;
  localparam int PAGE_BITS  = 32;
  localparam int ADDR_BITS  = 34;
  localparam int BEAT_BITS  = 256;
  localparam int LINE_BITS  = 512;
  localparam int FILL_TAG0  = 128;  // memory tags 128..143 are miss registers

  // METADATA ENTRY
  localparam int ENTRY_BITS    = 64;
  localparam int ENTRY_BASE_LO = 0;
  localparam int ENTRY_LEN_LO  = 34;  // len0 at 38:34, len1 43:39, len2 48:44, len3 53:49
  localparam int ENTRY_RAW_LO  = 54;  // raw flags at 57:54
  localparam int LEN_BITS      = 5;

  // METADATA CACHE
  localparam int SETS      = 256;
  localparam int WAYS      = 4;
  localparam int TAG_FIELD = 24;  // page[31:8]

  // REQUEST WORD {seg, page, tag}
  localparam int REQ_BITS = 2 + PAGE_BITS + TAG_BITS;

  // RESPONSE LINE WORD {poison, line, tag, data}
  localparam int RSP_BITS = 1 + 4 + TAG_BITS + LINE_BITS;

endpackage
