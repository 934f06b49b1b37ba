// Unit testbench of gmc_stats and gmc_control with stand-ins for the ingress, pipeline and registers
`timescale 1ns / 1ps

module tb_stats;
  import gmc_pkg::*;

  localparam int PIPE_DEPTH = 12;

  // Clocks, cfg_clk = clk / 2 with aligned rising edges
  logic clk     = 1'b0;
  logic cfg_clk = 1'b0;

  always #1 clk = ~clk;

  initial begin
    #1;
    forever begin
      cfg_clk = ~cfg_clk;
      #2;
    end
  end

  // Device under test
  logic              reset;
  logic              cfg_reset;
  logic              advance;
  logic              stats_in_valid;
  lane_result_t      stats_in;
  logic              retire;
  logic              admit;
  logic              boundary_hold;
  logic              early_sof;
  logic              frame_release;
  logic              hold_request;
  logic              frame_end;
  logic              frame_abort;
  logic              frame_done;
  logic              stats_prev_valid;
  logic [15:0][31:0] stats_excess;
  logic [24:0]       stats_block_diff;
  logic              predecessor_lost;

  logic [11:0]       focus;
  logic [7:0]        strength_init;
  logic [7:0]        alpha_still;
  logic [7:0]        alpha_motion;
  logic [31:0]       diff_gate;
  logic [31:0]       cut_level;
  logic [4:0]        excess_shift;
  logic [11:0]       frame_lines;
  logic              frame_lines_write;
  logic              config_changed;
  logic              window_request;
  logic              window_commit;
  logic              table_write_request;
  logic [8:0]        table_write_address;
  logic [59:0]       table_write_data;
  logic              window_open;
  logic              table_write_ack;
  logic              table_write_error;
  logic [24:0]       frame_diff;
  logic [15:0][31:0] excess;
  logic [15:0][7:0]  strength;
  logic              prev_valid;
  logic              frame_held;
  logic [15:0]       frame_count;
  bcast_t            bcast_out;

  assign retire = stats_in_valid & advance;

  gmc_stats u_stats (
    .clk              (clk),
    .reset            (reset),
    .advance          (advance),
    .test_enable      (1'b0),
    .in_valid         (stats_in_valid),
    .in               (stats_in),
    .frame_end        (frame_end),
    .frame_abort      (frame_abort),
    .predecessor_lost (predecessor_lost),
    .frame_done       (frame_done),
    .prev_valid       (stats_prev_valid),
    .excess_sum       (stats_excess),
    .block_diff       (stats_block_diff)
  );

  gmc_control u_control (
    .clk                 (clk),
    .reset               (reset),
    .test_enable         (1'b0),
    .cfg_reset           (cfg_reset),
    .admit               (admit),
    .retire              (retire),
    .boundary_hold       (boundary_hold),
    .early_sof           (early_sof),
    .frame_release       (frame_release),
    .hold_request        (hold_request),
    .frame_end           (frame_end),
    .frame_abort         (frame_abort),
    .frame_done          (frame_done),
    .stats_prev_valid    (stats_prev_valid),
    .stats_excess        (stats_excess),
    .stats_block_diff    (stats_block_diff),
    .focus               (focus),
    .strength_init       (strength_init),
    .alpha_still         (alpha_still),
    .alpha_motion        (alpha_motion),
    .diff_gate           (diff_gate),
    .cut_level           (cut_level),
    .excess_shift        (excess_shift),
    .frame_lines_write   (frame_lines_write),
    .config_changed      (config_changed),
    .window_request      (window_request),
    .window_commit       (window_commit),
    .table_write_request (table_write_request),
    .table_write_address (table_write_address),
    .table_write_data    (table_write_data),
    .window_open         (window_open),
    .table_write_ack     (table_write_ack),
    .table_write_error   (table_write_error),
    .frame_diff          (frame_diff),
    .excess              (excess),
    .strength            (strength),
    .prev_valid          (prev_valid),
    .predecessor_lost    (predecessor_lost),
    .frame_held          (frame_held),
    .frame_count         (frame_count),
    .bcast_out           (bcast_out)
  );

  // Stimulus commands, one per line:
  //   P i sector excess tuser tlast   one pixel
  //   L n i sector excess tuser       a line of n equal pixels, tlast on the last
  //   G register value                register write (0 FOCUS, 1 STRENGTH_INIT, 2 ALPHA_STILL,
  //                                   3 ALPHA_MOTION, 4 DIFF_GATE, 5 CUT_LEVEL, 6 EXCESS_SHIFT,
  //                                   7 FRAME_LINES), applied while the ingress is released
  //   R                               rst_n for 8 cycles
  //   W rows mode                     table window with rows row writes, closed by COMMIT (mode 0)
  //                                   or by s_axil_aresetn (mode 1), which also returns every
  //                                   register to its reset value
  //   X                               row write with no window open
  //   D n                             no pixel for n cycles
  int     stimulus;
  int     log_file;
  int     stall_percent;
  int     gap_percent;
  string  line_text;
  string  command;
  bit     stimulus_done;

  logic [1:0] head_kind;
  int         head_count;
  int         head_level;
  int         head_sector;
  int         head_excess;
  int         head_tuser;
  int         head_tlast;
  int         delay_cycles;

  localparam logic [1:0] HEAD_NONE  = 2'd0;
  localparam logic [1:0] HEAD_PIXEL = 2'd1;
  localparam logic [1:0] HEAD_LINE  = 2'd2;

  int windows_requested;
  int windows_served;
  int window_rows [256];
  int window_mode [256];
  int stray_requested;
  int stray_served;
  int reset_cycles;
  int frame_lines_value;
  int register_pending;
  int register_index;
  int register_value;
  int register_step;
  bit registers_to_default;

  task automatic fetch();
    int fields;
    int a;
    int b;
    int c;
    int d;
    int e;
    head_kind = HEAD_NONE;
    while (head_kind == HEAD_NONE && !stimulus_done && register_pending == 0 && reset_cycles == 0
           && delay_cycles == 0) begin
      if ($feof(stimulus) || $fgets(line_text, stimulus) == 0) begin
        stimulus_done = 1'b1;
        break;
      end
      // A line with fewer fields than the format makes $sscanf return -1 here, so the
      // command letter decides instead of the count
      command = "";
      fields  = $sscanf(line_text, "%s %d %d %d %d %d", command, a, b, c, d, e);
      if (command.len() == 0) begin
        continue;
      end
      case (command)
        "P": begin
          head_kind   = HEAD_PIXEL;
          head_count  = 1;
          head_level  = a;
          head_sector = b;
          head_excess = c;
          head_tuser  = d;
          head_tlast  = e;
        end
        "L": begin
          head_kind   = HEAD_LINE;
          head_count  = a;
          head_level  = b;
          head_sector = c;
          head_excess = d;
          head_tuser  = e;
          head_tlast  = (a == 1) ? 1 : 0;
        end
        "G": begin
          register_pending = 1;
          register_index   = a;
          register_value   = b;
        end
        "R": begin
          reset_cycles = 8;
        end
        "W": begin
          window_rows[windows_requested % 256] = a;
          window_mode[windows_requested % 256] = b;
          windows_requested++;
        end
        "X": begin
          stray_requested++;
        end
        "D": begin
          delay_cycles = a;
        end
        default: begin
          $fatal(1, "unknown stimulus command %s", command);
        end
      endcase
    end
  endtask

  // Ingress and pipeline stand-in
  typedef struct packed {
    logic         valid;
    lane_result_t pixel;
  } stage_t;

  stage_t pipe [PIPE_DEPTH];
  bit     hold_state;
  bit     early_state;
  bit     started;
  int     lines_left;
  bit     admitted;
  stage_t entry;

  initial begin
    string stimulus_name;
    string log_name;
    if (!$value$plusargs("stim=%s", stimulus_name)) begin
      $fatal(1, "+stim= missing");
    end
    if (!$value$plusargs("log=%s", log_name)) begin
      $fatal(1, "+log= missing");
    end
    if (!$value$plusargs("stall=%d", stall_percent)) begin
      stall_percent = 20;
    end
    if (!$value$plusargs("gap=%d", gap_percent)) begin
      gap_percent = 10;
    end
    stimulus = $fopen(stimulus_name, "r");
    log_file = $fopen(log_name, "w");
    if (stimulus == 0 || log_file == 0) begin
      $fatal(1, "cannot open the stimulus or the log");
    end
  end

  initial begin
    reset            = 1'b1;
    advance          = 1'b1;
    stats_in_valid   = 1'b0;
    stats_in         = '0;
    admit            = 1'b0;
    boundary_hold    = 1'b1;
    early_sof        = 1'b0;
    focus            = 12'd2048;
    strength_init    = 8'd128;
    alpha_still      = 8'h20;
    alpha_motion     = 8'hC0;
    diff_gate        = 32'h0001_0000;
    cut_level        = 32'h0010_0000;
    excess_shift     = 5'd16;
    frame_lines      = 12'd2160;
    frame_lines_value = 2160;
    frame_lines_write = 1'b0;
    register_step    = 0;
    registers_to_default = 1'b0;
    hold_state       = 1'b1;
    early_state      = 1'b0;
    started          = 1'b0;
    lines_left       = 0;
    stimulus_done    = 1'b0;
    head_kind        = HEAD_NONE;
    register_pending = 0;
    reset_cycles     = 8;
    delay_cycles     = 0;
    for (int k = 0; k < PIPE_DEPTH; k++) begin
      pipe[k] = '0;
    end
  end

  always @(posedge clk) begin
    // Reset of the clk domain empties the pixel path
    if (reset_cycles > 0) begin
      if (!reset) begin
        $fdisplay(log_file, "RESET");
      end
      reset_cycles--;
      reset          <= 1'b1;
      stats_in_valid <= 1'b0;
      admit          <= 1'b0;
      boundary_hold  <= 1'b1;
      early_sof      <= 1'b0;
      hold_state  = 1'b1;
      early_state = 1'b0;
      started     = 1'b0;
      for (int k = 0; k < PIPE_DEPTH; k++) begin
        pipe[k] = '0;
      end
    end else begin
      reset <= 1'b0;

      // Configuration reset, every register to its reset value
      if (registers_to_default) begin
        registers_to_default = 1'b0;
        focus             <= 12'd2048;
        strength_init     <= 8'd128;
        alpha_still       <= 8'h20;
        alpha_motion      <= 8'hC0;
        diff_gate         <= 32'h0001_0000;
        cut_level         <= 32'h0010_0000;
        excess_shift      <= 5'd16;
        frame_lines       <= 12'd2160;
        frame_lines_value = 2160;
        $fdisplay(log_file, "CONFIG RESET");
      end

      // The register file raises the FRAME_LINES write decode for the cfg_clk cycle before the
      // value changes. No pixel is admitted from the decode until four cycles after the change,
      // so that the next frame is the scene cut whatever the exact cycle.
      if (register_pending != 0 && !hold_state && register_index == 7) begin
        register_step++;
        if (register_step == 1) begin
          frame_lines_write <= 1'b1;
        end else if (register_step == 3) begin
          frame_lines_write <= 1'b0;
          frame_lines       <= 12'(register_value);
          frame_lines_value = register_value;
          $fdisplay(log_file, "REG %0d %0d", register_index, register_value);
        end else if (register_step == 7) begin
          register_step    = 0;
          register_pending = 0;
        end
      end else if (register_pending != 0 && !hold_state) begin
        case (register_index)
          0: focus         <= 12'(register_value);
          1: strength_init <= 8'(register_value);
          2: alpha_still   <= 8'(register_value);
          3: alpha_motion  <= 8'(register_value);
          4: diff_gate     <= 32'(register_value);
          5: cut_level     <= 32'(register_value);
          6: excess_shift  <= 5'(register_value);
          default: $fatal(1, "unknown register %0d", register_index);
        endcase
        register_pending = 0;
        $fdisplay(log_file, "REG %0d %0d", register_index, register_value);
      end

      if (delay_cycles > 0) begin
        delay_cycles--;
      end

      if (head_kind == HEAD_NONE) begin
        fetch();
      end

      // Frame hold and admission
      admitted    = 1'b0;
      entry       = '0;
      if (hold_state) begin
        if (frame_release) begin
          hold_state  = 1'b0;
          early_state = 1'b0;
          started     = 1'b0;
        end
      end else if (advance && head_kind != HEAD_NONE && $urandom_range(99) >= gap_percent) begin
        if (head_tuser != 0 && started) begin
          hold_state  = 1'b1;
          early_state = 1'b1;
        end else begin
          entry.valid        = 1'b1;
          entry.pixel.tuser  = head_tuser[0];
          entry.pixel.tlast  = head_tlast[0];
          entry.pixel.tdata  = '0;
          entry.pixel.i_in   = 12'(head_level);
          entry.pixel.sector = 4'(head_sector);
          entry.pixel.excess = 10'(head_excess);
          admitted = 1'b1;
          if (!started) begin
            lines_left = frame_lines_value;
          end
          started = 1'b1;
          if (head_tlast != 0) begin
            lines_left--;
            if ((lines_left & 4095) == 0) begin
              hold_state = 1'b1;
            end
          end
          head_count--;
          head_tuser = 0;
          head_tlast = (head_count == 1) ? 1 : 0;
          if (head_count == 0) begin
            head_kind = HEAD_NONE;
          end
        end
      end else if (hold_request && !started) begin
        hold_state = 1'b1;
      end

      if (advance) begin
        for (int k = PIPE_DEPTH - 1; k > 0; k--) begin
          pipe[k] = pipe[k - 1];
        end
        pipe[0] = entry;
      end

      admit          <= admitted;
      boundary_hold  <= hold_state;
      early_sof      <= early_state;
      stats_in_valid <= advance ? pipe[PIPE_DEPTH - 1].valid : stats_in_valid;
      if (advance) begin
        stats_in <= pipe[PIPE_DEPTH - 1].pixel;
      end
      advance <= ($urandom_range(99) >= stall_percent);
    end
  end

  // Register block stand-in on cfg_clk. config_changed is high for the cfg_clk cycle after
  // each change of the registers, which includes the table row that the controller copies.
  typedef enum logic [2:0] {
    REGS_IDLE,
    REGS_WAIT_OPEN,
    REGS_ROWS,
    REGS_WAIT_CLOSE,
    REGS_STRAY
  } regs_state_t;

  regs_state_t regs_state;
  int          rows_left;
  int          close_mode;
  int          cfg_reset_cycles;

  initial begin
    regs_state          = REGS_IDLE;
    cfg_reset           = 1'b1;
    cfg_reset_cycles    = 2;
    window_request      = 1'b0;
    window_commit       = 1'b0;
    table_write_request = 1'b0;
    table_write_address = '0;
    table_write_data    = '0;
    config_changed      = 1'b1;
    windows_requested   = 0;
    windows_served      = 0;
    stray_requested     = 0;
    stray_served        = 0;
  end

  always @(posedge cfg_clk) begin
    if (cfg_reset_cycles > 0) begin
      cfg_reset_cycles--;
      cfg_reset           <= 1'b1;
      config_changed      <= 1'b1;
      registers_to_default = (cfg_reset_cycles == 0);
      window_request      <= 1'b0;
      window_commit       <= 1'b0;
      table_write_request <= 1'b0;
    end else begin
      cfg_reset      <= 1'b0;
      config_changed <= 1'b0;
      case (regs_state)
        REGS_IDLE: begin
          if (windows_served != windows_requested) begin
            rows_left  = window_rows[windows_served % 256];
            close_mode = window_mode[windows_served % 256];
            windows_served++;
            window_request <= 1'b1;
            regs_state = REGS_WAIT_OPEN;
          end else if (stray_served != stray_requested && !table_write_ack) begin
            stray_served++;
            table_write_request <= 1'b1;
            table_write_address <= 9'($urandom);
            table_write_data    <= {28'($urandom), 32'($urandom)};
            config_changed      <= 1'b1;
            regs_state = REGS_STRAY;
          end
        end

        REGS_STRAY: begin
          if (table_write_request && table_write_ack) begin
            $fdisplay(log_file, "ROW %0d %0h %0d %0d", table_write_address, table_write_data,
                      table_write_error, 0);
            table_write_request <= 1'b0;
            regs_state = REGS_IDLE;
          end
        end

        REGS_WAIT_OPEN: begin
          if (window_open) begin
            window_request <= 1'b0;
            $fdisplay(log_file, "OPEN");
            regs_state = REGS_ROWS;
          end
        end

        REGS_ROWS: begin
          if (table_write_request) begin
            if (table_write_ack) begin
              $fdisplay(log_file, "ROW %0d %0h %0d %0d", table_write_address, table_write_data,
                        table_write_error, 1);
              table_write_request <= 1'b0;
              rows_left--;
            end
          end else if (table_write_ack) begin
            // wait for the acknowledge to drop
          end else if (rows_left > 0) begin
            table_write_request <= 1'b1;
            table_write_address <= 9'($urandom);
            table_write_data    <= {28'($urandom), 32'($urandom)};
            config_changed      <= 1'b1;
          end else begin
            if (close_mode == 0) begin
              window_commit <= 1'b1;
            end else begin
              cfg_reset_cycles = 2;
            end
            regs_state = REGS_WAIT_CLOSE;
          end
        end

        REGS_WAIT_CLOSE: begin
          if (!window_open) begin
            window_commit <= 1'b0;
            $fdisplay(log_file, "CLOSE");
            regs_state = REGS_IDLE;
          end
        end

        default: begin
          regs_state = REGS_IDLE;
        end
      endcase
    end
  end

  // Results
  bit     activated;
  int     idle_cycles;
  longint cycles = 0;

  always @(posedge clk) begin
    if (!reset) begin
      if (frame_done) begin
        $fdisplay(log_file, "DONE %0d", u_stats.done_complete);
      end
      if (u_control.sample) begin
        $fwrite(log_file, "SAMPLE %0d %0d", stats_prev_valid, stats_block_diff);
        for (int s = 0; s < 16; s++) begin
          $fwrite(log_file, " %0d", stats_excess[s]);
        end
        $fwrite(log_file, "\n");
      end
      if (bcast_out.valid) begin
        $fdisplay(log_file, "B %0d %0d %0h", bcast_out.kind, bcast_out.index, bcast_out.data);
      end
      if (activated) begin
        $fwrite(log_file, "RB %0d %0d %0d", prev_valid, frame_count, frame_diff);
        for (int s = 0; s < 16; s++) begin
          $fwrite(log_file, " %0d", strength[s]);
        end
        for (int s = 0; s < 16; s++) begin
          $fwrite(log_file, " %0d", excess[s]);
        end
        $fwrite(log_file, "\n");
      end
      activated <= u_control.activate;
    end else begin
      activated <= 1'b0;
    end

    if (bcast_out.valid && bcast_out.kind == BCAST_TABLE && !window_open) begin
      $fdisplay(log_file, "ERROR table word with no window open");
    end

    // End once the stimulus is used up and the controller has been idle for a while
    if (stimulus_done && head_kind == HEAD_NONE && regs_state == REGS_IDLE && u_control.state == 3'd0
        && !boundary_hold) begin
      idle_cycles++;
      if (idle_cycles == 200) begin
        $display("stats: run ended after %0d cycles", cycles);
        $fdisplay(log_file, "END");
        $fclose(log_file);
        $finish;
      end
    end else begin
      idle_cycles = 0;
    end
  end

  // Watchdog
  always @(posedge clk) begin
    cycles++;
    if (cycles > 64'd50_000_000) begin
      $fdisplay(log_file, "ERROR watchdog");
      $fclose(log_file);
      $fatal(1, "watchdog");
    end
  end

endmodule
