// Operand sources of the lane's fused multiply-add, shared by the decoder and the lane
package wdf_lane_pkg;

  typedef enum logic [3:0] {
    A_PORT,
    A_ELEMENT,
    A_GAMMA,
    A_WARM,
    A_COEFFICIENT,
    A_ONE,
    A_COUPLING,
    A_OFFSET,
    A_DOUBLE_OFFSET,
    A_PIVOT,
    A_SEED,
    A_PROBE_INCIDENT,
    A_PROBE_WAVE
  } a_source_t;

  typedef enum logic [2:0] {
    B_PORT,
    B_ONE,
    B_TWO,
    B_HALF,
    B_ZERO,
    B_COUPLING,
    B_SLOPE,
    B_SEED
  } b_source_t;

  typedef enum logic [2:0] {
    C_PORT,
    C_ZERO,
    C_ONE,
    C_COEFFICIENT,
    C_LINEAR,
    C_CONSTANT,
    C_SEED,
    C_ELEMENT
  } c_source_t;

endpackage
