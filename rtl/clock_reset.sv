// Clocks and resets
module clock_reset (
  input  logic core_clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic ctrl_clk,
  output logic ctrl_rst,
  output logic ctrl_port_en,
  output logic core_rst,
  output logic core_blk_rst,
  output logic core_port_en,
  input  logic core_reset_cmd,
  output logic core_reset_busy,
  output logic close_req,
  input  logic close_done
);

  typedef enum logic [1:0] {
    IDLE,
    CLOSING,
    RESETTING,
    RELEASING
  } sequence_state_t;

  logic            core_sync_rst;
  logic            core_sync_late;
  logic            divider;
  logic            divider_clk;
  logic [2:0]      release_delay;
  sequence_state_t state;
  sequence_state_t state_next;
  logic [3:0]      reset_count;
  logic            close_armed;
  logic            sequence_rst;

  // Synchronize rst_n to the core clock
  /* verilator lint_off PINCONNECTEMPTY */
  reset_sync u_core_sync (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .deassert  (1'b1),
    .rst_early (),
    .rst       (core_sync_rst)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Delay the core synchronizer by one edge
  // The first stage may feed only the second, so the divider finds the release edge from the second stage and
  // this copy of it.
  always_ff @(posedge core_clk) begin
    core_sync_late <= core_sync_rst;
  end

  // Divide by two
  // The divider runs through reset because every other register resets synchronously. It is cleared on the
  // second edge after the first one that sees rst_n high, so ctrl_clk rises on the third.
  always_ff @(posedge core_clk) begin
    if (core_sync_late && !core_sync_rst) begin
      divider <= 1'b0;
    end else begin
      divider <= ~divider;
    end
  end

  clock_buffer u_ctrl_clk_buf (
    .clk_in  (divider),
    .clk_out (divider_clk)
  );

  clock_mux u_ctrl_clk_mux (
    .clk_func    (divider_clk),
    .clk_test    (core_clk),
    .select_test (test_mode),
    .clk_out     (ctrl_clk)
  );

  // Release the ctrl domain from the core synchronizer
  // The ctrl synchronizer waits for the edge that sets the divider phase, not for rst_n, so that a ctrl edge
  // taken before the phase is set cannot release it early.
  /* verilator lint_off PINCONNECTEMPTY */
  reset_sync u_ctrl_sync (
    .clk       (ctrl_clk),
    .rst_n     (rst_n),
    .deassert  (~core_sync_late),
    .rst_early (),
    .rst       (ctrl_rst)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // The synchronizer is set asynchronously, so the ctrl port closes as soon as rst_n falls, and rst_n itself
  // reaches only the synchronizers.
  assign ctrl_port_en = ~ctrl_rst;

  // Release the core domain two core cycles after ctrl
  always_ff @(posedge core_clk) begin
    if (core_sync_rst) begin
      release_delay <= 3'b111;
    end else begin
      release_delay <= {release_delay[1:0], ctrl_rst};
    end
  end

  assign core_blk_rst = release_delay[2];

  // Sequence a core reset
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (core_reset_cmd) begin
          state_next = CLOSING;
        end
      end
      CLOSING: begin
        if (close_armed && close_done) begin
          state_next = RESETTING;
        end
      end
      RESETTING: begin
        if (reset_count == 4'd15) begin
          state_next = RELEASING;
        end
      end
      RELEASING: begin
        state_next = IDLE;
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  // close_done is only trusted from the second closing cycle, after image_out has seen close_req.
  always_ff @(posedge core_clk) begin
    if (core_blk_rst) begin
      state           <= IDLE;
      close_armed     <= 1'b0;
      reset_count     <= 4'd0;
      core_reset_busy <= 1'b0;
      close_req       <= 1'b0;
    end else begin
      state           <= state_next;
      close_armed     <= state == CLOSING;
      core_reset_busy <= state_next != IDLE;
      close_req       <= state_next == CLOSING;
      if (state == RESETTING) begin
        reset_count <= reset_count + 4'd1;
      end else begin
        reset_count <= 4'd0;
      end
    end
  end

  assign sequence_rst = state_next == RESETTING;

  // Drive core_rst from one register
  always_ff @(posedge core_clk) begin
    if (core_sync_rst) begin
      core_rst <= 1'b1;
    end else begin
      core_rst <= release_delay[1] | (sequence_rst & ~core_blk_rst);
    end
  end

  // The core synchronizer closes the core ports as soon as rst_n falls, and core_rst keeps them closed through
  // the release and through a core reset.
  assign core_port_en = ~core_sync_rst & ~core_rst;

endmodule
