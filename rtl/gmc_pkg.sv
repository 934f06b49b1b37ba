package gmc_pkg;

  // pixel as carried from the ingress to the dispatcher
  typedef struct packed {
    logic        tuser;
    logic        tlast;
    logic [1:0]  lane;
    logic [11:0] i;
    logic [11:0] ct;
    logic [11:0] cp;
  } ingress_pixel_t;

  typedef struct packed {
    logic        tuser;
    logic        tlast;
    logic [1:0]  lane;
    logic [11:0] i;
    logic [11:0] ct;
    logic [11:0] cp;
    logic [11:0] hue;
    logic [11:0] chroma;
  } polar_pixel_t;

  // lane input, from the pixel bus
  typedef struct packed {
    logic        tuser;
    logic        tlast;
    logic [11:0] i;
    logic [11:0] ct;
    logic [11:0] cp;
    logic [11:0] hue;
    logic [11:0] chroma;
  } lane_pixel_t;

  // engine result, into the compressor; t_b is a whole number of positions of four
  typedef struct packed {
    logic        tuser;
    logic        tlast;
    logic [11:0] i;
    logic [11:0] ct;
    logic [11:0] cp;
    logic [3:0]  sector;
    logic [7:0]  boundary_position;
  } search_result_t;

  // lane output, onto the pixel bus back
  typedef struct packed {
    logic        tuser;
    logic        tlast;
    logic [35:0] tdata;
    logic [11:0] i_in;
    logic [3:0]  sector;
    logic [9:0]  excess;
  } lane_result_t;

  // parameter broadcast and table writes
  typedef enum logic [1:0] {
    BCAST_STRENGTH = 2'd0,
    BCAST_FOCUS    = 2'd1,
    BCAST_ACTIVATE = 2'd2,
    BCAST_TABLE    = 2'd3
  } bcast_kind_t;

  typedef struct packed {
    logic        valid;
    bcast_kind_t kind;
    logic [8:0]  index;
    logic [59:0] data;
  } bcast_t;

endpackage
