// Types and sizes shared by the transport layer units.
package jtl_pkg;

  localparam int LANES = 8;
  localparam int SLOTS = 24;
  localparam int SOUTH_TAPS = 5;
  localparam int STAGE_DEPTH = 4;

  // PROGRAMMED MODE
  typedef struct packed {
    logic        enable;        // link running in this mode
    logic [2:0]  lanes_m1;      // L - 1
    logic        np16;          // N' = 16, else 12
    logic [7:0]  octets_m1;     // F - 1
    logic [4:0]  frames_m1;     // K - 1
    logic [7:0]  rbd;           // release buffer delay in cycles
    logic [3:0]  lead;          // read lead in cycles
    logic [7:0]  tail_samples;  // samples per lane frame with tail bits, 0 for exact packing
    logic [23:0] lane_map;      // physical lane of logical lane l in [3l+2:3l]
    logic [15:0] advance;       // read advance of physical lane p in [2p+1:2p]
    logic [7:0]  sysref_window; // SYSREF window half-width in cycles
  } mode_t;

  // MODE WITH DERIVED SIZES
  typedef struct packed {
    mode_t       mode;
    logic [7:0]  words_m1;      // W - 1, W = K * F / 4
    logic [7:0]  lane_mask;     // physical lanes in use
  } set_t;

  // READ SCHEDULE, AS PRESENTED TO THE READ ADDRESS REGISTERS
  typedef struct packed {
    logic              run;     // a schedule is running
    logic              empty;   // this multiframe carries no data
    logic signed [9:0] index;   // read index, -3 to W - 1
    set_t              set;     // mode of the multiframe being read
  } read_t;

  // STATUS RETURNED TO THE REGISTERS
  typedef struct packed {
    logic        armed;
    logic        captured;
    logic        pending;
    logic        scheduled;
    logic        running;
    logic [7:0]  lane_sync;     // lane in sync
    logic [7:0]  sysref_phase;  // LMFC count at the last SYSREF edge
    logic [15:0] sysref_edges;  // SYSREF edges since capture, saturating
    mode_t       active;
  } status_t;

  // EVENTS, ONE-CYCLE PULSES ON DCLK
  typedef struct packed {
    logic        sysref_window; // SYSREF edge outside the window
    logic        unpack_miss;   // a row needed a position outside the candidate list
    logic        dropped;       // valid data in the empty multiframe of a mode change
    logic [7:0]  lane_skew;     // start of multiframe outside the residence window
  } events_t;

endpackage
