// Ortanique-HSC package

package hsc_pkg;
  localparam int LANES = 3;

  typedef struct packed {
    logic [15:0] weight;      // prediction weight of the input header, sent ahead of the codeword
    logic [7:0]  tile;
    logic [7:0]  band;
    logic [3:0]  planes;      // NP, number of coded magnitude planes
    logic        flag;        // band > 0 but no valid reference
    logic        predict;     // predicted and coded with inter-band contexts
    logic [1:0]  seq;         // tile sequence number n mod 4
    logic        slot;        // own state slot: (n / LANES) mod 2
    logic        prev_slot;   // slot of tile n-1 (in lane (k-1) mod LANES)
    logic        prev_valid;  // a tile n-1 exists since core reset
  } tile_desc_t;
endpackage
