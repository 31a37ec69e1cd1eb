// ---------------------------------------------------------------------------
// xrf_spi.sv  SPI target, registers and their core crossings
// ---------------------------------------------------------------------------

module xrf_spi
  import xrf_pkg::*;
(
  input  logic                            clk_sys,
  input  logic                            rst_sys_n,
  input  logic                            clk_core,
  input  logic                            rst_core_n,

  input  logic                            spi_sclk,
  input  logic                            spi_cs_n,
  input  logic                            spi_mosi,
  output logic                            spi_miso,

  output logic [RECIP_W-1:0]              cfg_inv_pitch,
  output logic [POS_W-1:0]                cfg_origin,
  output logic [PIX_W-1:0]                cfg_pixels,
  output logic [LINE_W-1:0]               cfg_lines,
  output logic [TS_W-1:0]                 cfg_enc_latency,
  output logic [TS_W-1:0]                 cfg_span,
  output logic [TS_W-1:0]                 cfg_enc_interval,
  output logic                            ctl_run,
  output logic                            ctl_flush,
  output logic                            ctl_clear,
  output logic                            clear_sys,

  input  logic                            scan_idle,
  input  logic                            line_active,
  input  logic                            map_done,
  input  logic                            zeroing,
  input  logic                            bist_active,
  input  logic                            enc_gap,

  input  logic [LANES-1:0][COUNT_W-1:0]   cnt_accept,
  input  logic [LANES-1:0][COUNT_W-1:0]   cnt_cut,
  input  logic [LANES-1:0][COUNT_W-1:0]   cnt_refused,
  input  logic [LANES-1:0][COUNT_W-1:0]   cnt_overflow,
  input  logic [LANES-1:0]                overflow,

  input  logic [LANES-1:0][COUNT_W-1:0]   cnt_old,
  input  logic [LANES-1:0][COUNT_W-1:0]   cnt_outside,
  input  logic [LANES-1:0][COUNT_W-1:0]   cnt_corrected
);

  localparam logic [31:0]         ID_VALUE            = 32'h5852_4603;
  localparam logic [RECIP_W-1:0]  INV_PITCH_RESET     = 24'h01_0000;
  localparam logic [PIX_W-1:0]    PIXELS_RESET        = 16'd16;
  localparam logic [LINE_W-1:0]   LINES_RESET         = 14'd1;
  localparam logic [TS_W-1:0]     SPAN_RESET          = 20'd64;

  localparam logic [6:0]          ADDR_ID             = 7'h00;
  localparam logic [6:0]          ADDR_CONTROL        = 7'h01;
  localparam logic [6:0]          ADDR_STATUS         = 7'h02;
  localparam logic [6:0]          ADDR_INV_PITCH      = 7'h03;
  localparam logic [6:0]          ADDR_ORIGIN         = 7'h04;
  localparam logic [6:0]          ADDR_PIXELS         = 7'h05;
  localparam logic [6:0]          ADDR_LINES          = 7'h06;
  localparam logic [6:0]          ADDR_ENC_LATENCY    = 7'h07;
  localparam logic [6:0]          ADDR_SPAN           = 7'h08;
  localparam logic [6:0]          ADDR_ENC_INTERVAL   = 7'h09;

  localparam logic [5:0]          FRAME_BITS          = 6'd40;
  localparam logic [5:0]          HEADER_BITS         = 6'd8;
  localparam logic [5:0]          TOO_LONG            = 6'd41;

  // =========================================================================
  // Sys domain
  // =========================================================================

  // -------------------------------------------------------------------------
  // Port registers
  // -------------------------------------------------------------------------

  // The select register resets low, so a frame already running when reset
  // ends is not taken: a frame starts only at a falling edge of spi_cs_n.
  logic cs_n_pin;
  logic cs_n_last;
  logic sclk_pin;
  logic sclk_last;
  logic mosi_pin;

  always_ff @(posedge clk_sys or negedge rst_sys_n) begin
    if (!rst_sys_n) begin
      cs_n_pin  <= 1'b0;
      cs_n_last <= 1'b0;
      sclk_pin  <= 1'b0;
      sclk_last <= 1'b0;
      mosi_pin  <= 1'b0;
    end else begin
      cs_n_pin  <= spi_cs_n;
      cs_n_last <= cs_n_pin;
      sclk_pin  <= spi_sclk;
      sclk_last <= sclk_pin;
      mosi_pin  <= spi_mosi;
    end
  end

  // -------------------------------------------------------------------------
  // Frame
  // -------------------------------------------------------------------------

  logic        in_frame;
  logic        frame_active;
  logic        frame_start;
  logic        frame_end;
  logic        sclk_rise;
  logic        sclk_fall;
  logic        rise_last;
  logic [5:0]  bit_count;
  logic [39:0] frame_shift;
  logic        write_commit;
  logic [6:0]  write_address;
  logic [31:0] write_data;

  assign frame_active  = !cs_n_pin && (in_frame || cs_n_last);
  assign frame_start   = frame_active && !in_frame;
  assign frame_end     = in_frame && cs_n_pin;
  assign sclk_rise     = frame_active && sclk_pin && !sclk_last;
  assign sclk_fall     = frame_active && !sclk_pin && sclk_last;
  assign write_commit  = frame_end && (bit_count == FRAME_BITS) && !frame_shift[39];
  assign write_address = frame_shift[38:32];
  assign write_data    = frame_shift[31:0];

  always_ff @(posedge clk_sys or negedge rst_sys_n) begin
    if (!rst_sys_n) begin
      in_frame    <= 1'b0;
      rise_last   <= 1'b0;
      bit_count   <= '0;
      frame_shift <= '0;
    end else begin
      in_frame  <= frame_active;
      rise_last <= sclk_rise;

      if (frame_start) begin
        bit_count <= {5'd0, sclk_rise};
      end else if (sclk_rise && (bit_count != TOO_LONG)) begin
        bit_count <= bit_count + 6'd1;
      end

      if (sclk_rise) begin
        frame_shift <= {frame_shift[38:0], mosi_pin};
      end
    end
  end

  // -------------------------------------------------------------------------
  // Registers
  // -------------------------------------------------------------------------

  logic                          run;
  logic                          flush_toggle;
  logic                          clear_toggle;
  logic                          snapshot_pending;
  logic [RECIP_W-1:0]            reg_inv_pitch;
  logic [POS_W-1:0]              reg_origin;
  logic [PIX_W-1:0]              reg_pixels;
  logic [LINE_W-1:0]             reg_lines;
  logic [TS_W-1:0]               reg_enc_latency;
  logic [TS_W-1:0]               reg_span;
  logic [TS_W-1:0]               reg_enc_interval;
  logic                          config_write;
  logic                          control_write;
  logic                          snapshot_start;

  assign control_write = write_commit && (write_address == ADDR_CONTROL);
  assign config_write  = write_commit && (write_address >= ADDR_INV_PITCH) && (write_address <= ADDR_ENC_INTERVAL);

  always_ff @(posedge clk_sys or negedge rst_sys_n) begin
    if (!rst_sys_n) begin
      run              <= 1'b0;
      flush_toggle     <= 1'b0;
      clear_toggle     <= 1'b0;
      clear_sys        <= 1'b0;
      snapshot_pending <= 1'b0;
    end else begin
      clear_sys <= control_write && write_data[3];

      if (control_write) begin
        run          <= write_data[0];
        flush_toggle <= flush_toggle ^ write_data[1];
        clear_toggle <= clear_toggle ^ write_data[3];
      end

      if (control_write && write_data[2]) begin
        snapshot_pending <= 1'b1;
      end else if (snapshot_start) begin
        snapshot_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_sys or negedge rst_sys_n) begin
    if (!rst_sys_n) begin
      reg_inv_pitch    <= INV_PITCH_RESET;
      reg_origin       <= '0;
      reg_pixels       <= PIXELS_RESET;
      reg_lines        <= LINES_RESET;
      reg_enc_latency  <= '0;
      reg_span         <= SPAN_RESET;
      reg_enc_interval <= '0;
    end else if (write_commit) begin
      unique case (write_address)
        ADDR_INV_PITCH:    reg_inv_pitch    <= write_data[RECIP_W-1:0];
        ADDR_ORIGIN:       reg_origin       <= write_data[POS_W-1:0];
        ADDR_PIXELS:       reg_pixels       <= write_data[PIX_W-1:0];
        ADDR_LINES:        reg_lines        <= write_data[LINE_W-1:0];
        ADDR_ENC_LATENCY:  reg_enc_latency  <= write_data[TS_W-1:0];
        ADDR_SPAN:         reg_span         <= write_data[TS_W-1:0];
        ADDR_ENC_INTERVAL: reg_enc_interval <= write_data[TS_W-1:0];
        default: ;
      endcase
    end
  end

  // -------------------------------------------------------------------------
  // Configuration request
  // -------------------------------------------------------------------------

  // The core copies straight from the register file, so the registers must
  // stay still from request to acknowledge. A request starts only with no
  // frame under way: the next write then lies at least 80 sys cycles away
  // (40 rising edges of spi_sclk), far beyond the handshake. The core takes
  // the copy only while scan_idle and reports in config_taken whether it
  // did. A refused copy leaves the registers dirty, and the request is made
  // again once the scan is seen idle.
  logic config_dirty;
  logic config_req;
  logic config_ack_synced;
  logic config_taken;
  logic config_start;
  logic config_done;
  logic idle_synced;

  assign config_start = config_dirty && !config_req && !config_ack_synced && idle_synced && !frame_active && !in_frame;
  assign config_done  = config_req && config_ack_synced;

  always_ff @(posedge clk_sys or negedge rst_sys_n) begin
    if (!rst_sys_n) begin
      config_dirty <= 1'b0;
      config_req   <= 1'b0;
    end else begin
      if (config_write || (config_done && !config_taken)) begin
        config_dirty <= 1'b1;
      end else if (config_start) begin
        config_dirty <= 1'b0;
      end

      if (config_start) begin
        config_req <= 1'b1;
      end else if (config_done) begin
        config_req <= 1'b0;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Counter snapshot
  // -------------------------------------------------------------------------

  // The sys counters are copied at the request. The core counters are copied
  // into the core's holding registers, which stay still while the acknowledge
  // is high, and taken over from there.
  logic                          snapshot_req;
  logic                          snapshot_ack_synced;
  logic                          snapshot_busy;
  logic                          snapshot_done;
  logic [LANES-1:0][COUNT_W-1:0] copy_accept;
  logic [LANES-1:0][COUNT_W-1:0] copy_cut;
  logic [LANES-1:0][COUNT_W-1:0] copy_refused;
  logic [LANES-1:0][COUNT_W-1:0] copy_overflow;
  logic [LANES-1:0][COUNT_W-1:0] copy_old;
  logic [LANES-1:0][COUNT_W-1:0] copy_outside;
  logic [LANES-1:0][COUNT_W-1:0] copy_corrected;
  logic [LANES-1:0][COUNT_W-1:0] hold_old;
  logic [LANES-1:0][COUNT_W-1:0] hold_outside;
  logic [LANES-1:0][COUNT_W-1:0] hold_corrected;

  assign snapshot_start = snapshot_pending && !snapshot_req && !snapshot_ack_synced;
  assign snapshot_done  = snapshot_req && snapshot_ack_synced;
  assign snapshot_busy  = snapshot_pending || snapshot_req || snapshot_ack_synced;

  always_ff @(posedge clk_sys or negedge rst_sys_n) begin
    if (!rst_sys_n) begin
      snapshot_req <= 1'b0;
    end else if (snapshot_start) begin
      snapshot_req <= 1'b1;
    end else if (snapshot_done) begin
      snapshot_req <= 1'b0;
    end
  end

  always_ff @(posedge clk_sys or negedge rst_sys_n) begin
    if (!rst_sys_n) begin
      copy_accept   <= '0;
      copy_cut      <= '0;
      copy_refused  <= '0;
      copy_overflow <= '0;
    end else if (clear_sys) begin
      copy_accept   <= '0;
      copy_cut      <= '0;
      copy_refused  <= '0;
      copy_overflow <= '0;
    end else if (snapshot_start) begin
      copy_accept   <= cnt_accept;
      copy_cut      <= cnt_cut;
      copy_refused  <= cnt_refused;
      copy_overflow <= cnt_overflow;
    end
  end

  always_ff @(posedge clk_sys or negedge rst_sys_n) begin
    if (!rst_sys_n) begin
      copy_old       <= '0;
      copy_outside   <= '0;
      copy_corrected <= '0;
    end else if (clear_sys) begin
      copy_old       <= '0;
      copy_outside   <= '0;
      copy_corrected <= '0;
    end else if (snapshot_done) begin
      copy_old       <= hold_old;
      copy_outside   <= hold_outside;
      copy_corrected <= hold_corrected;
    end
  end

  // -------------------------------------------------------------------------
  // Status
  // -------------------------------------------------------------------------

  logic        line_synced;
  logic        done_synced;
  logic        zeroing_synced;
  logic        bist_synced;
  logic        gap_synced;
  logic        config_busy;
  logic [31:0] status;

  xrf_sync #(
    .WIDTH (6)
  ) u_sync_status (
    .clk      (clk_sys),
    .rst_n    (rst_sys_n),
    .async_in ({scan_idle, enc_gap, bist_active, zeroing, map_done, line_active}),
    .sync_out ({idle_synced, gap_synced, bist_synced, zeroing_synced, done_synced, line_synced})
  );

  assign config_busy = config_dirty || config_req || config_ack_synced;

  always_comb begin
    status       = '0;
    status[0]    = config_busy;
    status[1]    = line_synced;
    status[2]    = done_synced;
    status[3]    = zeroing_synced;
    status[4]    = bist_synced;
    status[5]    = snapshot_busy;
    status[11:8] = overflow;
    status[12]   = gap_synced;
  end

  // -------------------------------------------------------------------------
  // Read data
  // -------------------------------------------------------------------------

  logic [6:0]  read_address;
  logic [1:0]  read_lane;
  logic [31:0] read_value;
  logic        read_load;
  logic        reading;
  logic        reading_next;
  logic [31:0] read_shift;
  logic [31:0] read_shift_next;

  assign read_address = frame_shift[6:0];
  assign read_lane    = read_address[3:2];

  always_comb begin
    read_value = '0;
    if (read_address[6:4] == 3'b001) begin
      unique case (read_address[1:0])
        2'd0: read_value = {copy_accept[read_lane], copy_cut[read_lane]};
        2'd1: read_value = {copy_refused[read_lane], copy_overflow[read_lane]};
        2'd2: read_value = {copy_old[read_lane], copy_outside[read_lane]};
        default: read_value[COUNT_W-1:0] = copy_corrected[read_lane];
      endcase
    end else begin
      unique case (read_address)
        ADDR_ID:           read_value = ID_VALUE;
        ADDR_CONTROL:      read_value[0] = run;
        ADDR_STATUS:       read_value = status;
        ADDR_INV_PITCH:    read_value[RECIP_W-1:0] = reg_inv_pitch;
        ADDR_ORIGIN:       read_value[POS_W-1:0] = reg_origin;
        ADDR_PIXELS:       read_value[PIX_W-1:0] = reg_pixels;
        ADDR_LINES:        read_value[LINE_W-1:0] = reg_lines;
        ADDR_ENC_LATENCY:  read_value[TS_W-1:0] = reg_enc_latency;
        ADDR_SPAN:         read_value[TS_W-1:0] = reg_span;
        ADDR_ENC_INTERVAL: read_value[TS_W-1:0] = reg_enc_interval;
        default: ;
      endcase
    end
  end

  // The register is sampled in the cycle after the rising edge of bit 32.
  // Bit 31 leaves at once, the others after each falling edge from bit 31 on.
  assign read_load = frame_active && rise_last && (bit_count == HEADER_BITS) && frame_shift[7];

  always_comb begin
    reading_next    = reading && frame_active && (bit_count != TOO_LONG);
    read_shift_next = read_shift;
    if (read_load) begin
      reading_next    = 1'b1;
      read_shift_next = read_value;
    end else if (sclk_fall && (bit_count > HEADER_BITS)) begin
      read_shift_next = {read_shift[30:0], 1'b0};
    end
  end

  always_ff @(posedge clk_sys or negedge rst_sys_n) begin
    if (!rst_sys_n) begin
      reading    <= 1'b0;
      read_shift <= '0;
      spi_miso   <= 1'b0;
    end else begin
      reading    <= reading_next;
      read_shift <= read_shift_next;
      spi_miso   <= reading_next && read_shift_next[31];
    end
  end

  // =========================================================================
  // Core domain
  // =========================================================================

  // -------------------------------------------------------------------------
  // Control
  // -------------------------------------------------------------------------

  logic flush_synced;
  logic flush_last;
  logic clear_synced;
  logic clear_last;

  xrf_sync #(
    .WIDTH (3)
  ) u_sync_control (
    .clk      (clk_core),
    .rst_n    (rst_core_n),
    .async_in ({clear_toggle, flush_toggle, run}),
    .sync_out ({clear_synced, flush_synced, ctl_run})
  );

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      flush_last <= 1'b0;
      clear_last <= 1'b0;
      ctl_flush  <= 1'b0;
      ctl_clear  <= 1'b0;
    end else begin
      flush_last <= flush_synced;
      clear_last <= clear_synced;
      ctl_flush  <= flush_synced ^ flush_last;
      ctl_clear  <= clear_synced ^ clear_last;
    end
  end

  // -------------------------------------------------------------------------
  // Shadow configuration
  // -------------------------------------------------------------------------

  logic config_req_synced;
  logic config_ack;

  xrf_sync u_sync_config_req (
    .clk      (clk_core),
    .rst_n    (rst_core_n),
    .async_in (config_req),
    .sync_out (config_req_synced)
  );

  xrf_sync u_sync_config_ack (
    .clk      (clk_sys),
    .rst_n    (rst_sys_n),
    .async_in (config_ack),
    .sync_out (config_ack_synced)
  );

  // config_taken is set with the acknowledge and holds until the next one,
  // so the sys side reads it stable once the acknowledge has crossed.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      config_ack   <= 1'b0;
      config_taken <= 1'b0;
    end else if (config_req_synced && !config_ack) begin
      config_ack   <= 1'b1;
      config_taken <= scan_idle;
    end else if (!config_req_synced) begin
      config_ack   <= 1'b0;
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      cfg_inv_pitch    <= INV_PITCH_RESET;
      cfg_origin       <= '0;
      cfg_pixels       <= PIXELS_RESET;
      cfg_lines        <= LINES_RESET;
      cfg_enc_latency  <= '0;
      cfg_span         <= SPAN_RESET;
      cfg_enc_interval <= '0;
    end else if (config_req_synced && !config_ack && scan_idle) begin
      cfg_inv_pitch    <= reg_inv_pitch;
      cfg_origin       <= reg_origin;
      cfg_pixels       <= reg_pixels;
      cfg_lines        <= reg_lines;
      cfg_enc_latency  <= reg_enc_latency;
      cfg_span         <= reg_span;
      cfg_enc_interval <= reg_enc_interval;
    end
  end

  // -------------------------------------------------------------------------
  // Counter holding registers
  // -------------------------------------------------------------------------

  logic snapshot_req_synced;
  logic snapshot_ack;

  xrf_sync u_sync_snapshot_req (
    .clk      (clk_core),
    .rst_n    (rst_core_n),
    .async_in (snapshot_req),
    .sync_out (snapshot_req_synced)
  );

  xrf_sync u_sync_snapshot_ack (
    .clk      (clk_sys),
    .rst_n    (rst_sys_n),
    .async_in (snapshot_ack),
    .sync_out (snapshot_ack_synced)
  );

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      snapshot_ack   <= 1'b0;
      hold_old       <= '0;
      hold_outside   <= '0;
      hold_corrected <= '0;
    end else if (snapshot_req_synced && !snapshot_ack) begin
      snapshot_ack   <= 1'b1;
      hold_old       <= cnt_old;
      hold_outside   <= cnt_outside;
      hold_corrected <= cnt_corrected;
    end else if (!snapshot_req_synced) begin
      snapshot_ack <= 1'b0;
    end
  end

endmodule
