// Constants and record types of the decoder tile.
package ldec_tile_pkg;

  localparam int LANES   = 4;
  localparam int SLOTS   = 5;
  localparam int WORDS   = 8;
  localparam int EDGES   = 4;
  localparam int SEED_W  = 7;
  localparam int REQS    = SLOTS * EDGES;   // request slots of one lane
  localparam int ROUNDS  = 8;
  localparam int WINDOW  = 128;     // layer slots in the node store
  localparam int TAKEN   = 1;       // picked requests that the lanes compare
  localparam int BLOCK   = 4;       // root-table entries in a block of the last cluster

  // PARENT CODES
  localparam logic [2:0] PARENT_NONE = 3'd0;
  localparam logic [2:0] PARENT_DOWN = 3'd1;
  localparam logic [2:0] PARENT_EU   = 3'd2;
  localparam logic [2:0] PARENT_ED   = 3'd3;
  localparam logic [2:0] PARENT_WEST = 3'd4;
  localparam logic [2:0] PARENT_UP   = 3'd5;

  // DOWN EDGE OF A LANE
  localparam logic [1:0] DOWN_NONE     = 2'd0;
  localparam logic [1:0] DOWN_NEIGHBOR = 2'd1;
  localparam logic [1:0] DOWN_BOUNDARY = 2'd2;

  typedef struct packed {
    logic        path;
    logic        fresh;
    logic        member;
    logic        evt;
    logic [7:0]  growth;
    logic [2:0]  parent;
    logic [6:0]  seed;
  } node_t;

  typedef node_t [SLOTS-1:0] col_t;

  typedef struct packed {
    logic        contact;
    logic [6:0]  a;
    logic [6:0]  b;
    logic        flip;       // crossing of a merge, term of a contact
  } req_t;

  typedef struct packed {
    logic        loser_par;
    logic        crossing;
    logic [6:0]  winner;
    logic [6:0]  loser;
  } log_t;

endpackage
