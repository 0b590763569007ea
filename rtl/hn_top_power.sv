module hn_top_power (
  input  logic        clk,
  input  logic        rst_n,
  // the unsynchronized reset, read only by the checks, which must not judge the random state before rst_n has acted
  input  logic        rst_in_n,
  input  logic        scan_mode,
  input  logic        pwr_sw_good,
  output logic        pwr_sw_off,
  input  logic        command_valid,
  input  logic [31:0] command,
  input  logic [7:0]  idle,
  input  logic [3:0]  upper_init_done,
  input  logic [7:0]  sweep_done,
  output logic [7:0]  sweep_start,
  output logic        sweep_upper,
  output logic        fold,
  output logic [3:0]  upper_isolation,
  output logic        bank_reset,
  output logic [7:0]  hold,
  output logic [8:0]  status
);

  typedef enum logic [2:0] {
    SEQ_IDLE,
    SEQ_SETTLE,
    SEQ_DRAIN,
    SEQ_SWEEP,
    SEQ_RELEASE
  } sequence_t;

  sequence_t   state;
  logic [1:0]  wait_count;
  logic        fold_q;
  logic        isolation_q;
  logic        sw_off_q;
  logic        bank_reset_q;
  logic        reset_running;
  logic [3:0]  reset_count;
  logic        reset_done;
  logic        init_seen;
  logic        refused;
  logic        hold_set;
  logic        hold_clear;
  logic [7:0]  hold_copy;
  logic        unfolding;
  logic [7:0]  sweep_start_q;
  logic [3:0]  sweep_seen;
  logic        power_good;
  logic        running;
  logic        one_hot;
  logic        all_idle;
  logic [3:0]  sweep_finished;
  logic        take_fold;
  logic        take_unfold;
  logic        take_iso_set;
  logic        take_iso_clear;
  logic        take_sw_off_set;
  logic        take_sw_off_clear;
  logic        take_bank_reset;
  logic        taken;
  logic        isolation_gated;
  logic        isolation;
  logic [3:0]  isolation_copy;

  hn_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b0)
  ) u_good_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(pwr_sw_good),
    .q(power_good)
  );

  // command check
  assign running = state != SEQ_IDLE;
  assign one_hot = (command[31:7] == '0) & (command[6:0] != '0) & ((command[6:0] & (command[6:0] - 7'd1)) == '0);

  // an ISO_SET during an unfold would isolate banks that are about to be mapped, so it also waits for the sequence
  assign take_fold = command_valid & one_hot & command[0] & ~fold_q & ~running;
  assign take_unfold = command_valid & one_hot & command[1] & fold_q & ~isolation_q & init_seen & ~running;
  assign take_iso_set = command_valid & one_hot & command[2] & fold_q & (&idle[7:4]) & ~running;
  assign take_iso_clear = command_valid & one_hot & command[3] & power_good & reset_done;
  assign take_sw_off_set = command_valid & one_hot & command[4] & isolation_q;
  assign take_sw_off_clear = command_valid & one_hot & command[5];
  assign take_bank_reset = command_valid & one_hot & command[6] & isolation_q & ~sw_off_q;
  assign taken = take_fold | take_unfold | take_iso_set | take_iso_clear | take_sw_off_set | take_sw_off_clear | take_bank_reset;

  // rail, isolation and bank reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      isolation_q <= 1'b1;
      sw_off_q <= 1'b0;
      bank_reset_q <= 1'b1;
      reset_running <= 1'b0;
      reset_count <= '0;
      reset_done <= 1'b0;
      init_seen <= 1'b0;
      refused <= 1'b0;
    end else begin
      if (take_iso_set) begin
        isolation_q <= 1'b1;
      end else if (take_iso_clear) begin
        isolation_q <= 1'b0;
      end

      if (take_sw_off_set) begin
        sw_off_q <= 1'b1;
      end else if (take_sw_off_clear) begin
        sw_off_q <= 1'b0;
      end

      if (take_sw_off_set) begin
        bank_reset_q <= 1'b1;
        reset_running <= 1'b0;
      end else if (take_bank_reset) begin
        bank_reset_q <= 1'b1;
        reset_running <= 1'b1;
        reset_count <= 4'd15;
      end else if (reset_running) begin
        if (reset_count == '0) begin
          bank_reset_q <= 1'b0;
          reset_running <= 1'b0;
        end else begin
          reset_count <= reset_count - 4'd1;
        end
      end

      if (!power_good || take_sw_off_set || take_bank_reset) begin
        reset_done <= 1'b0;
      end else if (reset_running && reset_count == '0) begin
        reset_done <= 1'b1;
      end

      if (isolation_q || take_iso_set) begin
        init_seen <= 1'b0;
      end else if (&upper_init_done) begin
        init_seen <= 1'b1;
      end

      if (taken) begin
        refused <= 1'b0;
      end else if (command_valid) begin
        refused <= 1'b1;
      end
    end
  end

  // fold and unfold sequence
  assign all_idle = &idle;
  assign sweep_finished = sweep_seen | (unfolding ? sweep_done[3:0] : sweep_done[7:4]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= SEQ_IDLE;
      wait_count <= '0;
      fold_q <= 1'b1;
      unfolding <= 1'b0;
      sweep_start_q <= '0;
      sweep_seen <= '0;
    end else begin
      sweep_start_q <= '0;
      case (state)
        SEQ_IDLE: begin
          if (take_fold || take_unfold) begin
            state <= SEQ_SETTLE;
            wait_count <= 2'd3;
            unfolding <= take_unfold;
            sweep_seen <= '0;
          end
        end
        SEQ_SETTLE: begin
          if (wait_count == '0) begin
            state <= SEQ_DRAIN;
          end else begin
            wait_count <= wait_count - 2'd1;
          end
        end
        SEQ_DRAIN: begin
          if (all_idle) begin
            state <= SEQ_SWEEP;
            sweep_start_q <= unfolding ? 8'h0f : 8'hf0;
          end
        end
        SEQ_SWEEP: begin
          sweep_seen <= sweep_finished;
          if (&sweep_finished) begin
            state <= SEQ_RELEASE;
            wait_count <= 2'd1;
            fold_q <= ~fold_q;
          end
        end
        SEQ_RELEASE: begin
          if (wait_count == '0) begin
            state <= SEQ_IDLE;
          end else begin
            wait_count <= wait_count - 2'd1;
          end
        end
        default: begin
          state <= SEQ_IDLE;
        end
      endcase
    end
  end

  // grant hold from the first sequence edge to the end of the release
  assign hold_set = (state == SEQ_IDLE) & (take_fold | take_unfold);
  assign hold_clear = ((state == SEQ_RELEASE) & (wait_count == '0)) | (state > SEQ_RELEASE);

  // one copy for each arbiter, so that the hold reaches each from nearby; keep stops synthesis merging them
  (* keep *) always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_copy <= '0;
    end else if (hold_set) begin
      hold_copy <= '1;
    end else if (hold_clear) begin
      hold_copy <= '0;
    end
  end

  // outputs, forced to the test state in scan mode
  assign pwr_sw_off = sw_off_q & ~scan_mode;
  assign bank_reset = bank_reset_q & ~scan_mode;
  assign hold = hold_copy & {8{~scan_mode}};
  assign sweep_start = sweep_start_q & {8{~scan_mode}};
  assign sweep_upper = unfolding;
  assign isolation_gated = isolation_q & ~scan_mode;

  // case-analysis points for the fold mode constraints
  (* keep *) BUFx2_ASAP7_75t_R u_fold_hold (
    .A(fold_q),
    .Y(fold)
  );

  (* keep *) BUFx2_ASAP7_75t_R u_isolation_hold (
    .A(isolation_gated),
    .Y(isolation)
  );

  // a copy of the isolation enable for each switched bank, placed at its clamps. Isolation
  // changes only while banks 4 to 7 are idle and powered, so the copies may follow a cycle late.
  for (genvar b = 0; b < 4; b++) begin : g_isolation_copy
    (* keep *) always_ff @(posedge clk) begin
      isolation_copy[b] <= isolation;
    end
  end

  assign upper_isolation = isolation_copy;

  // checks
  hold_copies_agree: assert property (@(posedge clk) disable iff (!rst_n || !rst_in_n) hold_copy == {8{hold_copy[0]}});

  assign status = {refused, init_seen, running, reset_done, bank_reset_q, power_good, sw_off_q, isolation_q, fold_q};

endmodule
