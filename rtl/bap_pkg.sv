package bap_pkg;

  localparam int NUM_LINKS = 6;
  localparam int NUM_BANKS = 8;
  localparam int NUM_CELLS = 256;
  localparam int NUM_DESC = 128;

  localparam int LINK_W = 3;
  localparam int BANK_W = 3;
  localparam int CELL_W = 8;
  localparam int DESC_W = 7;
  localparam int QID_W = 6;
  localparam int CHAN_W = 5;
  localparam int RID_W = 20;
  localparam int CREDIT_W = 12;
  localparam int WORD_W = 128;

  // words of one packet, payload of at most 16,384 bytes
  localparam int WCNT_W = 10;

  // words an ingress holds, request register included
  localparam int GATHER_DEPTH = 10;

endpackage
