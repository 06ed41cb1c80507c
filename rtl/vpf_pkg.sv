// Cagliari-VPF parameters
package vpf_pkg;

  // sizing
  localparam int N_CTX = 6;
  localparam int N_CHAN = 8;

  // field widths
  localparam int CTX_W = 3;
  localparam int CHAN_W = 3;
  localparam int SLOT_W = 4;
  localparam int OFF_W = 9;
  localparam int PAGE_W = 16;
  localparam int CRC_W = 32;
  localparam int WORD_W = 64;
  localparam int BEAT_W = 128;

  // page geometry
  localparam int N_SLOT = 16;
  localparam int N_DATA_SLOT = 15;
  localparam int N_CHUNK = 120;
  localparam int SECTOR_WORDS = 512;

  // buffers
  localparam int LEAF_BEATS = 4;
  localparam int CENTRE_BEATS = 4;
  localparam int READOUT_WORDS = 4;

  // event bits of sts_event and the ERR registers
  localparam int N_EVENT = 10;
  localparam int EV_WR_RANGE = 0;
  localparam int EV_WR_KIND = 1;
  localparam int EV_WR_BUSY = 2;
  localparam int EV_WR_UNOPENED = 3;
  localparam int EV_WR_FRAMING = 4;
  localparam int EV_RD_RANGE = 5;
  localparam int EV_RD_UNOPENED = 6;
  localparam int EV_RD_DUPLICATE = 7;
  localparam int EV_RD_ABANDON = 8;
  localparam int EV_CRC = 9;

endpackage
