// ---------------------------------------------------------------------------
// xrf_output.sv  Correction queue, record serializer and output pads
// ---------------------------------------------------------------------------

module xrf_output
  import xrf_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // Correction requests
  input  logic [LANES-1:0]              corr_valid,
  output logic [LANES-1:0]              corr_ready,
  output logic [LANES-1:0]              corr_drop,
  input  logic [LANES-1:0][BIN_W-1:0]   corr_bin,
  input  logic [LANES-1:0][PIX_W-1:0]   corr_pixel,
  input  logic [LANES-1:0][8:0]         corr_weight,

  // Sweep words and headers
  input  logic [LANES-1:0]              sweep_word_valid,
  input  logic [LANES-1:0][WORD_W-1:0]  sweep_word,
  input  logic                          hdr_valid,
  input  logic [WORD_W-1:0]             hdr_word,
  input  logic [LINE_W-1:0]             cur_line,
  output logic                          corr_empty,
  output logic                          rec_busy,

  // Pads
  input  logic                          test_mode,
  input  logic                          scan_en,
  input  logic [7:0]                    scan_out,
  output logic [15:0]                   out_data,
  output logic                          out_valid,
  output logic                          out_frame,
  output logic                          out_clk
);

  localparam int unsigned QUEUE_DEPTH   = 32;
  localparam int unsigned QUEUE_INDEX_W = $clog2(QUEUE_DEPTH);
  localparam int unsigned ENTRY_W       = 2 + BIN_W + PIX_W + 9;
  localparam int unsigned BUFFER_DEPTH  = 4;

  typedef enum logic [2:0] {
    SER_IDLE       = 3'd0,
    SER_HDR_LOW    = 3'd1,
    SER_WORD_HIGH  = 3'd2,
    SER_WORD_LOW   = 3'd3,
    SER_CORR0_LOW  = 3'd4,
    SER_CORR1_HIGH = 3'd5,
    SER_CORR1_LOW  = 3'd6
  } ser_state_t;

  ser_state_t ser_state;

  // -------------------------------------------------------------------------
  // Correction arbiter
  // -------------------------------------------------------------------------

  logic [ENTRY_W-1:0]        queue [QUEUE_DEPTH];
  logic [QUEUE_INDEX_W-1:0]  queue_write;
  logic [QUEUE_INDEX_W-1:0]  queue_read;
  logic [QUEUE_INDEX_W:0]    queue_count;
  logic                      queue_full;
  logic                      queue_push;
  logic                      queue_pop;
  logic [ENTRY_W-1:0]        grant_entry;
  logic [1:0]                rr_pointer;
  logic [1:0]                grant_lane;
  logic                      grant_any;

  always_comb begin
    grant_any  = 1'b0;
    grant_lane = rr_pointer;
    for (int i = LANES - 1; i >= 0; i--) begin
      if (corr_valid[2'(rr_pointer + 2'(i))]) begin
        grant_any  = 1'b1;
        grant_lane = 2'(rr_pointer + 2'(i));
      end
    end
  end

  // A correction that finds the queue full is taken and dropped, so that no
  // lane waits for the record in progress to end.
  assign queue_full  = (queue_count == (QUEUE_INDEX_W+1)'(QUEUE_DEPTH));
  assign queue_push  = grant_any && !queue_full;
  assign grant_entry = {grant_lane, corr_bin[grant_lane], corr_pixel[grant_lane], corr_weight[grant_lane]};

  always_comb begin
    corr_ready = '0;
    corr_drop  = '0;
    corr_ready[grant_lane] = grant_any;
    corr_drop[grant_lane]  = grant_any && queue_full;
  end

  // -------------------------------------------------------------------------
  // Correction queue
  // -------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        queue[i] <= '0;
      end
      queue_write <= '0;
      queue_read  <= '0;
      queue_count <= '0;
      rr_pointer  <= '0;
    end else begin
      if (grant_any) begin
        rr_pointer <= grant_lane + 1'b1;
      end
      if (queue_push) begin
        queue[queue_write] <= grant_entry;
        queue_write        <= queue_write + 1'b1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 1'b1;
      end
      queue_count <= queue_count + (QUEUE_INDEX_W+1)'(queue_push) - (QUEUE_INDEX_W+1)'(queue_pop);
    end
  end

  // Head register
  logic [QUEUE_INDEX_W-1:0] head_index;
  logic [ENTRY_W-1:0]       head_q;

  // The head entry is read one cycle ahead, which keeps the queue's read mux
  // off the serializer's paths. A push that becomes the head bypasses the array.
  assign head_index = queue_pop ? queue_read + 1'b1 : queue_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_q <= '0;
    end else if (queue_push && (queue_write == head_index)) begin
      head_q <= grant_entry;
    end else begin
      head_q <= queue[head_index];
    end
  end

  logic [1:0]        head_lane;
  logic [BIN_W-1:0]  head_bin;
  logic [PIX_W-1:0]  head_pixel;
  logic [8:0]        head_weight;
  logic [WORD_W-1:0] corr_word0;
  logic [WORD_W-1:0] corr_word1;

  assign {head_lane, head_bin, head_pixel, head_weight} = head_q;
  assign corr_word0 = {2'b10, head_lane, 2'b00, head_bin, head_pixel};
  assign corr_word1 = {2'b00, cur_line, 7'd0, head_weight};

  // -------------------------------------------------------------------------
  // Sweep word buffer
  // -------------------------------------------------------------------------

  logic [LANES-1:0]              lane_word_valid;
  logic [LANES-1:0][WORD_W-1:0]  lane_word;
  logic                          merged_valid;
  logic [WORD_W-1:0]             merged_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_word_valid <= '0;
      lane_word       <= '0;
    end else begin
      lane_word_valid <= sweep_word_valid;
      for (int l = 0; l < LANES; l++) begin
        if (sweep_word_valid[l]) begin
          lane_word[l] <= sweep_word[l];
        end
      end
    end
  end

  always_comb begin
    merged_valid = 1'b0;
    merged_word  = '0;
    for (int l = 0; l < LANES; l++) begin
      if (lane_word_valid[l]) begin
        merged_valid = 1'b1;
        merged_word  = merged_word | lane_word[l];
      end
    end
  end

  // Sweep words arrive one every second cycle and leave at the same rate,
  // so a record that starts after its first word has arrived never runs dry.
  logic [WORD_W-1:0] buffer [BUFFER_DEPTH];
  logic [1:0]        buffer_write;
  logic [1:0]        buffer_read;
  logic [2:0]        buffer_count;
  logic              buffer_pop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < BUFFER_DEPTH; i++) begin
        buffer[i] <= '0;
      end
      buffer_write <= '0;
      buffer_read  <= '0;
      buffer_count <= '0;
    end else begin
      if (merged_valid) begin
        buffer[buffer_write] <= merged_word;
        buffer_write         <= buffer_write + 1'b1;
      end
      if (buffer_pop) begin
        buffer_read <= buffer_read + 1'b1;
      end
      buffer_count <= buffer_count + 3'(merged_valid) - 3'(buffer_pop);
    end
  end

  // -------------------------------------------------------------------------
  // Record serializer
  // -------------------------------------------------------------------------

  logic              hdr_pending;
  logic [WORD_W-1:0] hdr_q;
  logic [11:0]       word_count;
  logic [15:0]       low_half;
  logic [15:0]       data_q;
  logic              valid_q;
  logic              frame_q;

  assign buffer_pop = (ser_state == SER_WORD_HIGH);
  assign queue_pop  = (ser_state == SER_CORR1_LOW);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ser_state   <= SER_IDLE;
      hdr_pending <= 1'b0;
      hdr_q       <= '0;
      word_count  <= '0;
      low_half    <= '0;
      data_q      <= '0;
      valid_q     <= 1'b0;
      frame_q     <= 1'b0;
    end else begin
      if (hdr_valid) begin
        hdr_pending <= 1'b1;
        hdr_q       <= hdr_word;
      end

      data_q  <= '0;
      valid_q <= 1'b1;
      frame_q <= 1'b0;

      case (ser_state)
        SER_IDLE: begin
          if (hdr_pending && (buffer_count != '0)) begin
            data_q      <= hdr_q[31:16];
            frame_q     <= 1'b1;
            hdr_pending <= 1'b0;
            ser_state   <= SER_HDR_LOW;
          end else if (!hdr_pending && (queue_count != '0)) begin
            data_q    <= corr_word0[31:16];
            frame_q   <= 1'b1;
            ser_state <= SER_CORR0_LOW;
          end else begin
            valid_q <= 1'b0;
          end
        end

        SER_HDR_LOW: begin
          data_q     <= hdr_q[15:0];
          word_count <= '0;
          ser_state  <= SER_WORD_HIGH;
        end

        SER_WORD_HIGH: begin
          data_q    <= buffer[buffer_read][31:16];
          low_half  <= buffer[buffer_read][15:0];
          ser_state <= SER_WORD_LOW;
        end

        SER_WORD_LOW: begin
          data_q     <= low_half;
          word_count <= word_count + 1'b1;
          ser_state  <= (word_count == '1) ? SER_IDLE : SER_WORD_HIGH;
        end

        SER_CORR0_LOW: begin
          data_q    <= corr_word0[15:0];
          ser_state <= SER_CORR1_HIGH;
        end

        SER_CORR1_HIGH: begin
          data_q    <= corr_word1[31:16];
          ser_state <= SER_CORR1_LOW;
        end

        SER_CORR1_LOW: begin
          data_q    <= corr_word1[15:0];
          ser_state <= SER_IDLE;
        end

        default: begin
          valid_q   <= 1'b0;
          ser_state <= SER_IDLE;
        end
      endcase
    end
  end

  // -------------------------------------------------------------------------
  // Status
  // -------------------------------------------------------------------------

  logic corr_sending;
  logic record_sending;

  assign corr_sending   = (ser_state == SER_CORR0_LOW) || (ser_state == SER_CORR1_HIGH) || (ser_state == SER_CORR1_LOW);
  assign record_sending = (ser_state == SER_HDR_LOW) || (ser_state == SER_WORD_HIGH) || (ser_state == SER_WORD_LOW);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corr_empty <= 1'b1;
      rec_busy   <= 1'b0;
    end else begin
      corr_empty <= (queue_count == '0) && !corr_sending && !queue_push && (corr_valid == '0);
      rec_busy   <= hdr_pending || hdr_valid || record_sending;
    end
  end

  // -------------------------------------------------------------------------
  // Pads
  // -------------------------------------------------------------------------

  logic scan_shift;

  assign scan_shift = test_mode && scan_en;

  for (genvar i = 0; i < 8; i++) begin : g_scan_mux
    xrf_test_mux u_mux (
      .data0    (data_q[i]),
      .data1    (scan_out[i]),
      .select   (scan_shift),
      .data_out (out_data[i])
    );
  end

  assign out_data[15:8] = data_q[15:8];
  assign out_valid      = valid_q;
  assign out_frame      = frame_q;
  assign out_clk        = clk;

endmodule
