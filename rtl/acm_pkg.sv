// Engine-wide sizes
package acm_pkg;

  // Datapath
  localparam int LANES = 4;
  localparam int ELEMENTS_PER_BEAT = 8;
  localparam int BEATS_PER_CHUNK = 16;
  localparam int BEAT_BITS = 128;
  localparam int PASSES = ELEMENTS_PER_BEAT / LANES;
  localparam int PASS_W = PASSES > 1 ? $clog2(PASSES) : 1;

  // Engine shape
  localparam int N_STREAMS = 4;
  localparam int N_SLICES = 4;
  localparam int N_PORTS = 32;
  localparam int CTX_PER_SLICE = 32;
  localparam int N_JOBS = 256;

  // Field widths
  localparam int JOB_W = 8;
  localparam int CHUNK_W = 16;
  localparam int PORT_W = 5;
  localparam int BEAT_W = 4;
  localparam int GEN_W = 4;
  localparam int CTX_W = 5;
  localparam int KEY_W = JOB_W + CHUNK_W;
  localparam int DEADLINE_W = 16;
  localparam int TIMEOUT_W = 15;

  // Window
  localparam int WINDOW_CHUNKS = 32;

  // Ring frame
  localparam logic [1:0] RING_OP_PASS = 2'b00;
  localparam logic [1:0] RING_OP_WRITE = 2'b01;
  localparam logic [1:0] RING_OP_READ = 2'b10;
  localparam logic [1:0] RING_OP_RESPONSE = 2'b11;

endpackage
