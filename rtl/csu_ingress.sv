// Input registers, beat FIFO, framing checks and conversion of beats to bus words.
module csu_ingress
  import csu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_enable,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic         in_last,
  input  logic [127:0] in_data,
  output logic         word_valid,
  output logic         word_job,           // job word, else configuration word
  output logic         word_sop,
  output logic         word_eop,
  output logic         word_cfg_header,
  output logic         word_cfg_clear,
  output logic [63:0]  word_data,
  input  logic         word_ready
);

  localparam int FIFO_DEPTH = 4;

  typedef enum logic [2:0] {
    DROP,
    HEADER,
    MAP,
    PAD,
    CONFIG,
    CLEAR,
    ERROR_JOB
  } state_t;

  // INPUT REGISTERS
  logic         beat_valid;
  logic         beat_last;
  logic [127:0] beat_data;
  logic         beat_taken;

  always_ff @(posedge clk) begin
    beat_valid <= in_valid;
    beat_last  <= in_last;
    beat_data  <= in_data;
    beat_taken <= in_ready;
  end

  // HEADER DECODE
  // Every beat is decoded as a header before it enters the FIFO, so the framing decision at the FIFO
  // head starts from three stored flags rather than from the read multiplexer and the comparators.
  logic [3:0] beat_type;
  logic [3:0] beat_rows;
  logic [4:0] beat_cols;
  logic [1:0] beat_target;
  logic [8:0] beat_count;
  logic       size_valid;
  logic       beat_null;
  logic       beat_cluster;
  logic       beat_config;

  assign beat_type    = beat_data[63:60];
  assign beat_target  = beat_data[59:58];
  assign beat_count   = beat_data[49:41];
  assign beat_rows    = beat_data[14:11];
  assign beat_cols    = beat_data[10:6];
  assign size_valid   = beat_rows != 4'd0 && beat_rows <= 4'(MAX_ROWS) && beat_cols != 5'd0 && beat_cols <= 5'(MAX_COLS);
  assign beat_null    = beat_type == TYPE_NULL && beat_last;
  assign beat_cluster = beat_type == TYPE_CLUSTER && size_valid;
  assign beat_config  = beat_type == TYPE_CONFIG && beat_target != 2'd3 && beat_count != 9'd0;

  // BEAT FIFO
  logic [127:0]          fifo_data [FIFO_DEPTH];
  logic [FIFO_DEPTH-1:0] fifo_last;
  logic [FIFO_DEPTH-1:0] fifo_null;
  logic [FIFO_DEPTH-1:0] fifo_cluster;
  logic [FIFO_DEPTH-1:0] fifo_config;
  logic [1:0]            write_pointer;
  logic [1:0]            read_pointer;
  logic [2:0]            fifo_count;
  logic [2:0]            fifo_count_next;
  logic                  beat_write;
  logic                  beat_pop;
  logic                  head_valid;
  logic                  head_last;
  logic [127:0]          head_data;
  logic                  head_null;
  logic                  head_cluster;
  logic                  head_config;

  assign beat_write      = beat_valid && beat_taken;
  assign fifo_count_next = fifo_count + 3'(beat_write) - 3'(beat_pop);
  assign head_valid      = fifo_count != 3'd0;
  assign head_last       = fifo_last[read_pointer];
  assign head_data       = fifo_data[read_pointer];
  assign head_null       = fifo_null[read_pointer];
  assign head_cluster    = fifo_cluster[read_pointer];
  assign head_config     = fifo_config[read_pointer];

  always_ff @(posedge clk) begin
    if (beat_write) begin
      fifo_data[write_pointer]    <= beat_data;
      fifo_last[write_pointer]    <= beat_last;
      fifo_null[write_pointer]    <= beat_null;
      fifo_cluster[write_pointer] <= beat_cluster;
      fifo_config[write_pointer]  <= beat_config;
    end
  end

  // Two beats can still arrive after in_ready is decided: the one on the pins and the one in the
  // input register. Ready is therefore kept only while the FIFO has room for both.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      fifo_count    <= '0;
      in_ready      <= 1'b0;
    end else begin
      if (beat_write)
        write_pointer <= write_pointer + 2'd1;
      if (beat_pop)
        read_pointer <= read_pointer + 2'd1;
      fifo_count <= fifo_count_next;
      in_ready   <= port_enable && (fifo_count_next + 3'(in_ready) <= 3'(FIFO_DEPTH - 1));
    end
  end

  // HEADER FIELDS
  logic [3:0] head_rows;
  logic [3:0] head_cols;                // low bits of cols, 16 reads as 0
  logic [8:0] config_beats;

  assign head_rows    = head_data[14:11];
  assign head_cols    = head_data[9:6];
  assign config_beats = 9'((10'(head_data[49:41]) + 10'd1) >> 1);

  // JOB HEADER WORDS
  logic [15:0] tag;
  logic [28:0] saved_origin;            // module and origin of the configuration header
  logic [63:0] cluster_word;
  logic [63:0] error_word;
  logic [63:0] config_error_word;

  always_comb begin
    cluster_word                         = '0;
    cluster_word[HW_TAG_HI:HW_TAG_LO]    = tag;
    cluster_word[HW_MODULE_HI:HW_COL_LO] = head_data[59:31];
    cluster_word[HW_ANGX_HI:HW_ANGX_LO]  = head_data[30:29];
    cluster_word[HW_ANGY_HI:HW_ANGY_LO]  = head_data[22:21];
    cluster_word[HW_ROWS_HI:HW_ROWS_LO]  = head_rows[2:0] - 3'd1;
    cluster_word[HW_COLS_HI:HW_COLS_LO]  = head_cols - 4'd1;
  end

  // Error jobs carry module and origin whatever the packet type, and no size.
  always_comb begin
    error_word                                = '0;
    error_word[HW_TAG_HI:HW_TAG_LO]           = tag;
    error_word[HW_MODULE_HI:HW_COL_LO]        = head_data[59:31];
    error_word[HW_MALFORMED]                  = 1'b1;
  end

  always_comb begin
    config_error_word                         = '0;
    config_error_word[HW_TAG_HI:HW_TAG_LO]    = tag;
    config_error_word[HW_MODULE_HI:HW_COL_LO] = saved_origin;
    config_error_word[HW_MALFORMED]           = 1'b1;
  end

  // FRAMING
  state_t      state;
  state_t      state_next;
  logic        upper;                   // second word of the beat
  logic        upper_next;
  logic [8:0]  beats_left;
  logic [8:0]  beats_left_next;
  logic        late;                    // drop to in_last after the error job
  logic        late_next;
  logic        save_origin;
  logic        word_free;
  logic        emit;
  logic        emit_job;
  logic        emit_sop;
  logic        emit_eop;
  logic        emit_cfg_header;
  logic        emit_cfg_clear;
  logic [63:0] emit_data;

  assign word_free = !word_valid || word_ready;

  always_comb begin
    state_next      = state;
    upper_next      = upper;
    beats_left_next = beats_left;
    late_next       = late;
    save_origin     = 1'b0;
    beat_pop        = 1'b0;
    emit            = 1'b0;
    emit_job        = 1'b0;
    emit_sop        = 1'b0;
    emit_eop        = 1'b0;
    emit_cfg_header = 1'b0;
    emit_cfg_clear  = 1'b0;
    emit_data       = '0;

    case (state)
      DROP: begin
        if (head_valid) begin
          beat_pop = 1'b1;
          if (head_last)
            state_next = HEADER;
        end
      end

      HEADER: begin
        if (head_valid && head_null) begin
          beat_pop = 1'b1;
        end else if (head_valid && word_free) begin
          beat_pop = 1'b1;
          emit     = 1'b1;
          if (head_cluster) begin
            emit_job        = 1'b1;
            emit_sop        = 1'b1;
            emit_eop        = head_last;
            emit_data       = cluster_word;
            beats_left_next = 9'(head_rows);
            if (!head_last)
              state_next = MAP;
          end else if (head_config) begin
            emit_cfg_header = 1'b1;
            emit_data       = head_data[63:0];
            save_origin     = 1'b1;
            beats_left_next = config_beats;
            late_next       = 1'b0;
            state_next      = head_last ? CLEAR : CONFIG;
          end else begin
            emit_job  = 1'b1;
            emit_sop  = 1'b1;
            emit_eop  = 1'b1;
            emit_data = error_word;
            if (!head_last)
              state_next = DROP;
          end
        end
      end

      MAP: begin
        if (head_valid && word_free) begin
          emit       = 1'b1;
          emit_job   = 1'b1;
          emit_data  = upper ? head_data[127:64] : head_data[63:0];
          upper_next = !upper;
          if (upper) begin
            beat_pop        = 1'b1;
            beats_left_next = beats_left - 9'd1;
            if (head_last) begin
              emit_eop   = 1'b1;
              state_next = HEADER;
            end else if (beats_left == 9'd1) begin
              state_next = PAD;
            end
          end
        end
      end

      // Late in_last on a cluster: one zero word closes the job right after its last map word.
      PAD: begin
        if (word_free) begin
          emit       = 1'b1;
          emit_job   = 1'b1;
          emit_eop   = 1'b1;
          state_next = DROP;
        end
      end

      CONFIG: begin
        if (head_valid && word_free) begin
          emit       = 1'b1;
          emit_data  = upper ? head_data[127:64] : head_data[63:0];
          upper_next = !upper;
          if (upper) begin
            beat_pop        = 1'b1;
            beats_left_next = beats_left - 9'd1;
            if (beats_left == 9'd1 && head_last) begin
              state_next = HEADER;
            end else if (beats_left == 9'd1) begin
              late_next  = 1'b1;
              state_next = CLEAR;
            end else if (head_last) begin
              state_next = CLEAR;
            end
          end
        end
      end

      CLEAR: begin
        if (word_free) begin
          emit           = 1'b1;
          emit_cfg_clear = 1'b1;
          state_next     = ERROR_JOB;
        end
      end

      ERROR_JOB: begin
        if (word_free) begin
          emit       = 1'b1;
          emit_job   = 1'b1;
          emit_sop   = 1'b1;
          emit_eop   = 1'b1;
          emit_data  = config_error_word;
          state_next = late ? DROP : HEADER;
        end
      end

      default: begin
        state_next = DROP;
      end
    endcase
  end

  // After reset every beat up to and including the first in_last is dropped.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= DROP;
      upper <= 1'b0;
      tag   <= '0;
    end else begin
      state <= state_next;
      upper <= upper_next;
      if (emit && emit_sop)
        tag <= tag + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    beats_left <= beats_left_next;
    late       <= late_next;
    if (save_origin)
      saved_origin <= head_data[59:31];
  end

  // WORD REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n)
      word_valid <= 1'b0;
    else if (emit)
      word_valid <= 1'b1;
    else if (word_ready)
      word_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      word_job        <= emit_job;
      word_sop        <= emit_sop;
      word_eop        <= emit_eop;
      word_cfg_header <= emit_cfg_header;
      word_cfg_clear  <= emit_cfg_clear;
      word_data       <= emit_data;
    end
  end

endmodule
