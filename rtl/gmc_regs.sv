// AXI4-Lite slave and register file on the configuration clock.
// Address and data of a write are captured first and the write takes effect at the next
// edge, where a read captured in the same cycle is answered from the old contents. A write
// to TABLE_DATA_HI hands the row to the controller by a four-phase request and is answered
// only when the controller has written it to every lane, or has refused it. Requests to the
// clk domain are levels held until answered, because the clk side sees a cfg_clk level for
// two of its cycles and either side can be reset alone.
module gmc_regs #(
  parameter logic [31:0] BLOCK_ID = 32'h474D_4331
) (
  input  logic                clk,
  input  logic                reset,
  input  logic                test_enable,
  input  logic                clk_domain_reset,

  // AXI4-Lite
  input  logic [11:0]         s_axil_awaddr,
  input  logic                s_axil_awvalid,
  output logic                s_axil_awready,
  input  logic [31:0]         s_axil_wdata,
  input  logic [3:0]          s_axil_wstrb,
  input  logic                s_axil_wvalid,
  output logic                s_axil_wready,
  output logic [1:0]          s_axil_bresp,
  output logic                s_axil_bvalid,
  input  logic                s_axil_bready,
  input  logic [11:0]         s_axil_araddr,
  input  logic                s_axil_arvalid,
  output logic                s_axil_arready,
  output logic [31:0]         s_axil_rdata,
  output logic [1:0]          s_axil_rresp,
  output logic                s_axil_rvalid,
  input  logic                s_axil_rready,

  // Register values
  output logic [11:0]         focus,
  output logic [11:0]         frame_lines,
  output logic [7:0]          strength_init,
  output logic [7:0]          alpha_still,
  output logic [7:0]          alpha_motion,
  output logic [31:0]         diff_gate,
  output logic [31:0]         cut_level,
  output logic [4:0]          excess_shift,
  output logic                frame_lines_write,
  output logic                config_changed,

  // Table window and row writes
  output logic                window_request,
  output logic                window_commit,
  input  logic                window_open,
  output logic                table_write_request,
  output logic [8:0]          table_write_address,
  output logic [59:0]         table_write_data,
  input  logic                table_write_ack,
  input  logic                table_write_error,

  // Readback
  input  logic [24:0]         frame_diff,
  input  logic [15:0][31:0]   excess,
  input  logic [15:0][7:0]    strength,
  input  logic                prev_valid,
  input  logic                frame_held,
  input  logic [15:0]         frame_count
);

  localparam logic [1:0] RESP_OKAY   = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;

  // Word addresses
  localparam logic [9:0] ADDR_ID            = 10'h000;
  localparam logic [9:0] ADDR_STATUS        = 10'h001;
  localparam logic [9:0] ADDR_TABLE_CTRL    = 10'h002;
  localparam logic [9:0] ADDR_FOCUS         = 10'h003;
  localparam logic [9:0] ADDR_FRAME_LINES   = 10'h004;
  localparam logic [9:0] ADDR_STRENGTH_INIT = 10'h005;
  localparam logic [9:0] ADDR_ALPHA         = 10'h006;
  localparam logic [9:0] ADDR_DIFF_GATE     = 10'h007;
  localparam logic [9:0] ADDR_CUT_LEVEL     = 10'h008;
  localparam logic [9:0] ADDR_EXCESS_SHIFT  = 10'h009;
  localparam logic [9:0] ADDR_TABLE_ADDR    = 10'h00C;
  localparam logic [9:0] ADDR_TABLE_DATA_LO = 10'h00D;
  localparam logic [9:0] ADDR_TABLE_DATA_HI = 10'h00E;
  localparam logic [9:0] ADDR_FRAME_DIFF    = 10'h010;
  localparam logic [9:0] ADDR_EXCESS        = 10'h020;
  localparam logic [9:0] ADDR_STRENGTH      = 10'h030;

  function automatic logic [31:0] apply_strobes(logic [31:0] old_value, logic [31:0] data,
                                                logic [3:0] strobes);
    logic [31:0] result;
    for (int b = 0; b < 4; b++) begin
      result[8*b +: 8] = strobes[b] ? data[8*b +: 8] : old_value[8*b +: 8];
    end
    return result;
  endfunction

  // Write address and data capture
  logic        aw_full;
  logic [9:0]  aw_word;
  logic        w_full;
  logic [31:0] w_data;
  logic [3:0]  w_strobes;
  logic        write_start;
  logic        write_done;
  logic        row_pending;

  assign write_start = aw_full & w_full & ~row_pending & ~s_axil_bvalid;
  assign write_done  = s_axil_bvalid & s_axil_bready;

  always_ff @(posedge clk) begin
    if (reset) begin
      aw_full        <= 1'b0;
      w_full         <= 1'b0;
      s_axil_awready <= 1'b0;
      s_axil_wready  <= 1'b0;
    end else begin
      if (s_axil_awvalid && s_axil_awready) begin
        aw_full        <= 1'b1;
        s_axil_awready <= 1'b0;
      end else if (write_done) begin
        aw_full        <= 1'b0;
        s_axil_awready <= 1'b1;
      end else begin
        s_axil_awready <= ~aw_full;
      end
      if (s_axil_wvalid && s_axil_wready) begin
        w_full        <= 1'b1;
        s_axil_wready <= 1'b0;
      end else if (write_done) begin
        w_full        <= 1'b0;
        s_axil_wready <= 1'b1;
      end else begin
        s_axil_wready <= ~w_full;
      end
    end
  end

  logic write_address_clk;
  logic write_data_clk;

  gmc_clock_gate u_write_address_gate (
    .clk         (clk),
    .enable      (s_axil_awvalid & s_axil_awready),
    .test_enable (test_enable),
    .gated_clk   (write_address_clk)
  );

  always_ff @(posedge write_address_clk) begin
    aw_word <= s_axil_awaddr[11:2];
  end

  gmc_clock_gate u_write_data_gate (
    .clk         (clk),
    .enable      (s_axil_wvalid & s_axil_wready),
    .test_enable (test_enable),
    .gated_clk   (write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    w_data    <= s_axil_wdata;
    w_strobes <= s_axil_wstrb;
  end

  // Register writes
  logic [15:0] alpha_word;
  logic [27:0] table_data_hi;
  logic [31:0] table_data_lo;
  logic [8:0]  table_address;
  logic        row_start;
  logic        row_finish;

  assign alpha_still  = alpha_word[7:0];
  assign alpha_motion = alpha_word[15:8];

  assign row_start         = write_start & (aw_word == ADDR_TABLE_DATA_HI);
  assign frame_lines_write = write_start & (aw_word == ADDR_FRAME_LINES);

  // The registers change only in a reset, a write or at the end of a row write
  logic config_enable;
  logic config_clk;

  assign config_enable = reset | write_start | row_finish;

  gmc_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (config_enable),
    .test_enable (test_enable),
    .gated_clk   (config_clk)
  );

  // The controller clocks its copy of the table row only in a broadcast and while this flag
  // is set, which lasts the whole configuration cycle after any change of the registers.
  always_ff @(posedge clk) begin
    config_changed <= config_enable;
  end

  always_ff @(posedge config_clk) begin
    if (reset) begin
      focus         <= 12'd2048;
      frame_lines   <= 12'd2160;
      strength_init <= 8'd128;
      alpha_word    <= 16'hC020;
      diff_gate     <= 32'h0001_0000;
      cut_level     <= 32'h0010_0000;
      excess_shift  <= 5'd16;
      table_address <= 9'd0;
      table_data_lo <= 32'd0;
      table_data_hi <= 28'd0;
    end else begin
      if (write_start) begin
        case (aw_word)
          ADDR_FOCUS:         focus         <= 12'(apply_strobes(32'(focus), w_data, w_strobes));
          ADDR_FRAME_LINES:   frame_lines   <= 12'(apply_strobes(32'(frame_lines), w_data, w_strobes));
          ADDR_STRENGTH_INIT: strength_init <= 8'(apply_strobes(32'(strength_init), w_data, w_strobes));
          ADDR_ALPHA:         alpha_word    <= 16'(apply_strobes(32'(alpha_word), w_data, w_strobes));
          ADDR_DIFF_GATE:     diff_gate     <= apply_strobes(diff_gate, w_data, w_strobes);
          ADDR_CUT_LEVEL:     cut_level     <= apply_strobes(cut_level, w_data, w_strobes);
          ADDR_EXCESS_SHIFT:  excess_shift  <= 5'(apply_strobes(32'(excess_shift), w_data, w_strobes));
          ADDR_TABLE_ADDR:    table_address <= 9'(apply_strobes(32'(table_address), w_data, w_strobes));
          ADDR_TABLE_DATA_LO: table_data_lo <= apply_strobes(table_data_lo, w_data, w_strobes);
          ADDR_TABLE_DATA_HI: table_data_hi <= 28'(apply_strobes(32'(table_data_hi), w_data, w_strobes));
          default: ;
        endcase
      end
      if (row_finish && !table_write_error) begin
        table_address <= table_address + 9'd1;
      end
    end
  end

  assign table_write_address = table_address;
  assign table_write_data    = {table_data_hi, table_data_lo};

  // Table window control
  logic table_ctrl_write;

  assign table_ctrl_write = write_start & (aw_word == ADDR_TABLE_CTRL) & w_strobes[0];

  always_ff @(posedge clk) begin
    if (reset) begin
      window_request <= 1'b0;
      window_commit  <= 1'b0;
    end else begin
      if (window_open) begin
        window_request <= 1'b0;
      end else if (table_ctrl_write && w_data[0]) begin
        window_request <= 1'b1;
      end
      if (!window_open) begin
        window_commit <= 1'b0;
      end else if (table_ctrl_write && w_data[2]) begin
        window_commit <= 1'b1;
      end
    end
  end

  // Row write handshake
  logic row_refused;

  // An answer already given stands even if the clk domain has just entered reset
  assign row_finish  = row_pending & table_write_request & table_write_ack;
  assign row_refused = row_pending & clk_domain_reset & ~row_finish;

  always_ff @(posedge clk) begin
    if (reset) begin
      row_pending         <= 1'b0;
      table_write_request <= 1'b0;
    end else if (row_refused || row_finish) begin
      row_pending         <= 1'b0;
      table_write_request <= 1'b0;
    end else if (row_pending) begin
      table_write_request <= table_write_request | ~table_write_ack;
    end else if (row_start) begin
      row_pending <= 1'b1;
    end
  end

  // Write response
  always_ff @(posedge clk) begin
    if (reset) begin
      s_axil_bvalid <= 1'b0;
      s_axil_bresp  <= RESP_OKAY;
    end else if (write_done) begin
      s_axil_bvalid <= 1'b0;
    end else if (row_refused) begin
      s_axil_bvalid <= 1'b1;
      s_axil_bresp  <= RESP_SLVERR;
    end else if (row_finish) begin
      s_axil_bvalid <= 1'b1;
      s_axil_bresp  <= table_write_error ? RESP_SLVERR : RESP_OKAY;
    end else if (write_start && !row_start) begin
      s_axil_bvalid <= 1'b1;
      s_axil_bresp  <= RESP_OKAY;
    end
  end

  // Read address capture
  logic       ar_full;
  logic [9:0] ar_word;
  logic       read_done;

  assign read_done = s_axil_rvalid & s_axil_rready;

  always_ff @(posedge clk) begin
    if (reset) begin
      ar_full        <= 1'b0;
      s_axil_arready <= 1'b0;
    end else if (s_axil_arvalid && s_axil_arready) begin
      ar_full        <= 1'b1;
      s_axil_arready <= 1'b0;
    end else if (read_done) begin
      ar_full        <= 1'b0;
      s_axil_arready <= 1'b1;
    end else begin
      s_axil_arready <= ~ar_full;
    end
  end

  logic read_address_clk;

  gmc_clock_gate u_read_address_gate (
    .clk         (clk),
    .enable      (s_axil_arvalid & s_axil_arready),
    .test_enable (test_enable),
    .gated_clk   (read_address_clk)
  );

  always_ff @(posedge read_address_clk) begin
    ar_word <= s_axil_araddr[11:2];
  end

  // Read data
  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    case (ar_word)
      ADDR_ID:            read_value = BLOCK_ID;
      ADDR_STATUS:        read_value = {frame_count, 13'd0, frame_held, clk_domain_reset, prev_valid};
      ADDR_TABLE_CTRL:    read_value = {30'd0, window_open, window_request};
      ADDR_FOCUS:         read_value = 32'(focus);
      ADDR_FRAME_LINES:   read_value = 32'(frame_lines);
      ADDR_STRENGTH_INIT: read_value = 32'(strength_init);
      ADDR_ALPHA:         read_value = 32'(alpha_word);
      ADDR_DIFF_GATE:     read_value = diff_gate;
      ADDR_CUT_LEVEL:     read_value = cut_level;
      ADDR_EXCESS_SHIFT:  read_value = 32'(excess_shift);
      ADDR_TABLE_ADDR:    read_value = 32'(table_address);
      ADDR_TABLE_DATA_LO: read_value = table_data_lo;
      ADDR_TABLE_DATA_HI: read_value = 32'(table_data_hi);
      ADDR_FRAME_DIFF:    read_value = 32'(frame_diff);
      default: begin
        if (ar_word[9:4] == ADDR_EXCESS[9:4]) begin
          read_value = excess[ar_word[3:0]];
        end else if (ar_word[9:2] == ADDR_STRENGTH[9:2]) begin
          read_value = strength[4*ar_word[1:0] +: 4];
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      s_axil_rvalid <= 1'b0;
    end else if (read_done) begin
      s_axil_rvalid <= 1'b0;
    end else if (ar_full) begin
      s_axil_rvalid <= 1'b1;
    end
  end

  logic read_data_clk;

  gmc_clock_gate u_read_data_gate (
    .clk         (clk),
    .enable      (ar_full & ~s_axil_rvalid),
    .test_enable (test_enable),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    s_axil_rdata <= read_value;
  end

  assign s_axil_rresp = RESP_OKAY;

endmodule
