// ============================================================================
// fse_tap.sv  Tap pin registers, beat count and slot select
// ============================================================================

module fse_tap #(
  parameter int LANES = 2
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic [LANES-1:0]      lane_clk,

  input  logic                  tap_valid,
  input  logic                  tap_frame_start,
  input  logic [39:0]           tap_xk_i,
  input  logic [39:0]           tap_xk_q,
  input  logic [39:0]           tap_xm_i,
  input  logic [39:0]           tap_xm_q,
  input  logic [39:0]           tap_yk_i,
  input  logic [39:0]           tap_yk_q,
  input  logic [39:0]           tap_ym_i,
  input  logic [39:0]           tap_ym_q,
  output logic [1:0]            tap_grp,

  input  logic                  arm_ready,
  input  logic                  accum,
  input  logic                  last_frame,
  input  logic                  armed_next,
  input  logic                  accum_next,
  input  logic                  last_next,
  input  logic                  beat_first,
  input  logic                  beat_final,
  output logic                  frame_start,
  output logic                  arm,
  output logic                  next_frame,
  output logic                  abort,
  output logic                  window_end,
  output logic                  take,

  output logic [LANES-1:0]      lane_valid,
  output logic [LANES*7-1:0]    lane_addr,
  output logic [LANES-1:0]      lane_first,
  output logic [LANES-1:0]      lane_final,
  output logic [LANES*80-1:0]   lane_data
);

  // ---------------------------------------------------------------------------
  // Pin registers
  // ---------------------------------------------------------------------------

  logic valid_q;
  logic start_q;

  always_ff @(posedge clk) begin
    valid_q <= tap_valid;
    start_q <= tap_frame_start;
  end

  // Slot data registers sit behind one clock gate per slot. A slot that no
  // lane takes in the current phase keeps its old value.
  logic [79:0] slot_q [4];
  logic        pin_phase;

  for (genvar s = 0; s < 4; s++) begin : g_slot
    localparam bit TAKEN0 = (s == 0) || (LANES >= 2 && s == 1) || (LANES == 3 && s == 2);
    localparam bit TAKEN1 = (s == 2) || (LANES >= 2 && s == 3) || (LANES == 3 && s == 0);

    if (TAKEN0 || TAKEN1) begin : g_used
      logic        slot_enable;
      logic        slot_clk;
      logic [79:0] data_q;

      assign slot_enable = rst
                         | (armed_next & TAKEN0)
                         | (accum_next & (pin_phase ? TAKEN1 : TAKEN0));

      fse_icg u_gate (
        .clk  (clk),
        .en   (slot_enable),
        .se   (scan_en),
        .gclk (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        data_q <= {tap_xk_i[10*s+9:10*s], tap_xk_q[10*s+9:10*s],
                   tap_xm_i[10*s+9:10*s], tap_xm_q[10*s+9:10*s],
                   tap_yk_i[10*s+9:10*s], tap_yk_q[10*s+9:10*s],
                   tap_ym_i[10*s+9:10*s], tap_ym_q[10*s+9:10*s]};
      end

      assign slot_q[s] = data_q;
    end else begin : g_unused
      assign slot_q[s] = '0;
    end
  end

  // ---------------------------------------------------------------------------
  // Beat count and frame check
  // ---------------------------------------------------------------------------

  // beat counts the accepted beats of the current frame, 64 when it is full
  logic [6:0] beat;
  logic [6:0] beat_next;
  logic       phase;
  logic       phase_next;
  logic       full;
  logic [5:0] take_index;

  assign full        = beat[6];
  assign frame_start = valid_q & start_q;
  assign arm         = frame_start & arm_ready;
  assign next_frame  = accum & frame_start & full;
  assign abort       = accum & valid_q & (start_q ^ full);
  assign window_end  = accum & valid_q & ~start_q & (beat == 7'd63) & last_frame;
  assign take        = arm | (accum & valid_q & ~(start_q ^ full));

  always_comb begin
    if (arm || next_frame) begin
      beat_next = 7'd1;
    end else if (take) begin
      beat_next = beat + 7'd1;
    end else begin
      beat_next = beat;
    end
  end

  always_comb begin
    if (arm) begin
      phase_next = 1'b0;
    end else if (next_frame) begin
      phase_next = ~phase;
    end else begin
      phase_next = phase;
    end
  end

  assign take_index = (arm || next_frame) ? 6'd0 : beat[5:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      beat  <= '0;
      phase <= 1'b0;
    end else begin
      beat  <= beat_next;
      phase <= phase_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Slot gate phase and bin-group select
  // ---------------------------------------------------------------------------

  // The slot gates act on the beat now at the pins, so they follow the state
  // that the pin register will meet in the next cycle. A full frame predicts
  // the next frame's phase.
  assign pin_phase = beat_next[6] ? ~phase_next : phase_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      tap_grp <= 2'd0;
    end else if (accum_next && !last_next) begin
      tap_grp <= {~phase_next, 1'b0};
    end else begin
      tap_grp <= 2'd0;
    end
  end

  // ---------------------------------------------------------------------------
  // Slot select to the lanes
  // ---------------------------------------------------------------------------

  // Every lane registers these outputs again on arrival, so that each drives
  // one wire with a whole cycle to reach a lane beyond the SRAM columns.
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    localparam int SLOT0 = (l == 2) ? 2 : l;
    localparam int SLOT1 = (l == 2) ? 0 : l + 2;

    logic        stage_valid;
    logic [6:0]  stage_addr;
    logic        stage_first;
    logic        stage_final;
    logic [79:0] stage_data;
    logic        select;

    // Phase of the beat in the pin register if a lane takes it, one register
    // for each lane since it selects 80 bits. A beat taken while armed is
    // the first of a window, and a taken beat that finds the frame full
    // starts the next frame.
    always_ff @(posedge clk) begin
      if (rst) begin
        select <= 1'b0;
      end else begin
        select <= ~armed_next & (beat_next[6] ^ phase_next);
      end
    end

    always_ff @(posedge lane_clk[l]) begin
      if (rst) begin
        stage_valid <= 1'b0;
      end else begin
        stage_valid <= take;
      end
    end

    always_ff @(posedge lane_clk[l]) begin
      stage_addr  <= {select, take_index};
      stage_first <= beat_first;
      stage_final <= beat_final;
      stage_data  <= select ? slot_q[SLOT1] : slot_q[SLOT0];
    end

    assign lane_valid[l]           = stage_valid;
    assign lane_addr[7*l+6:7*l]    = stage_addr;
    assign lane_first[l]           = stage_first;
    assign lane_final[l]           = stage_final;
    assign lane_data[80*l+79:80*l] = stage_data;
  end

endmodule
