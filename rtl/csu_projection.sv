// Row and column profiles and energies of one cluster, read back from the map buffer.
module csu_projection
  import csu_pkg::*;
(
  input  logic                    clk,             // gated by clock_enable
  input  logic                    rst,
  output logic                    clock_enable,

  // JOB QUEUE
  input  logic [4:0]              job_tail,
  output logic [3:0]              job_slot,
  input  logic [1:0]              job_angle_x,
  input  logic [1:0]              job_angle_y,
  input  logic [2:0]              job_rows_m1,
  input  logic [3:0]              job_cols_m1,
  input  logic                    job_malformed,
  input  logic                    job_configured,

  // MAP READS
  output logic                    map_request,
  output logic [7:0]              map_address,
  input  logic                    map_grant,
  input  logic [WORD_W-1:0]       map_data,

  // HELD CLUSTER
  output logic                    held_valid,
  output logic                    held_search,     // configured, well formed and not zero charge
  output logic                    held_malformed,
  output logic                    held_configured,
  output logic [3:0]              held_slot,
  output logic [4:0]              held_len_x,
  output logic [3:0]              held_len_y,
  output logic [1:0]              held_angle_x,
  output logic [1:0]              held_angle_y,
  output logic [16*PROF_X_W-1:0]  held_profile_x,
  output logic [8*PROF_Y_W-1:0]   held_profile_y,
  output logic [ENERGY_W-1:0]     held_energy_x,
  output logic [ENERGY_W-1:0]     held_energy_y,
  input  logic                    held_release
);

  typedef enum logic [1:0] {
    IDLE,
    READ,
    ENERGY,
    HAND
  } state_t;

  state_t     state;
  logic [4:0] head;                      // next job to project, modulo 32
  logic       job_waiting;
  logic       hand_over;
  logic [4:0] words_total;
  logic [4:0] issue_count;
  logic [3:0] data_count;
  logic       read_returned;             // map_data holds the word granted last cycle
  logic       word_ready;                // map_word holds the word granted two cycles ago
  logic       nonzero;
  logic       job_skip;
  logic [2:0] rows_m1;                   // of the job in hand
  logic [3:0] cols_m1;

  logic [WORD_W-1:0]   map_word;
  logic [PROF_X_W-1:0] column_sum [16];
  logic [PROF_Y_W-1:0] row_sum [8];
  logic [10:0]         first_half_sum;

  logic [4:0]          energy_count;
  logic                square_valid;
  logic                square_is_row;
  logic [23:0]         square;
  logic [ENERGY_W-1:0] energy_x;
  logic [ENERGY_W-1:0] energy_y;

  assign job_slot    = head[3:0];
  assign job_skip    = job_malformed || !job_configured;
  assign job_waiting = head != job_tail;
  assign words_total = {1'b0, rows_m1, 1'b0} + 5'd2;
  assign hand_over   = (state == HAND) && (!held_valid || held_release);

  // CLOCK ENABLE
  // The gate stays shut while a finished job waits for the held set.
  assign clock_enable = rst
                     || held_release
                     || ((state == IDLE) && job_waiting)
                     || ((state != IDLE) && !((state == HAND) && held_valid));

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (job_waiting)
            state <= job_skip ? HAND : READ;
        end
        READ: begin
          if (word_ready && (data_count == 4'(words_total - 5'd1)))
            state <= ENERGY;
        end
        ENERGY: begin
          if (energy_count == 5'd25)
            state <= HAND;
        end
        HAND: begin
          if (hand_over)
            state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      head <= '0;
    else if (hand_over)
      head <= head + 5'd1;
  end

  // MAP READS
  assign map_request = (state == READ) && (issue_count < words_total);
  assign map_address = {head[3:0], issue_count[3:0]};

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_count   <= '0;
      data_count    <= '0;
      read_returned <= 1'b0;
      word_ready    <= 1'b0;
    end else begin
      read_returned <= map_grant;
      word_ready    <= read_returned;
      if (state == IDLE) begin
        issue_count <= '0;
        data_count  <= '0;
      end else begin
        if (map_grant)
          issue_count <= issue_count + 5'd1;
        if (word_ready)
          data_count <= data_count + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    map_word <= map_data;
  end

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      rows_m1 <= job_rows_m1;
      cols_m1 <= job_cols_m1;
    end
  end

  // PROFILES
  // Row 0 loads the column sums, so only the row sums need clearing at the start of a job.
  logic                word_half;
  logic [2:0]          word_row;
  logic [PIX_W-1:0]    pixel [8];
  logic [PROF_X_W-1:0] column_next [8];
  logic [10:0]         word_sum;

  assign word_half = data_count[0];
  assign word_row  = data_count[3:1];

  always_comb begin
    word_sum = '0;
    for (int j = 0; j < 8; j++) begin
      if ({word_half, 3'(j)} <= cols_m1)
        pixel[j] = map_word[PIX_W*j +: PIX_W];
      else
        pixel[j] = '0;
      if (word_row == 3'd0)
        column_next[j] = PROF_X_W'(pixel[j]);
      else if (word_half)
        column_next[j] = column_sum[8+j] + PROF_X_W'(pixel[j]);
      else
        column_next[j] = column_sum[j] + PROF_X_W'(pixel[j]);
      word_sum = word_sum + 11'(pixel[j]);
    end
  end

  always_ff @(posedge clk) begin
    if (word_ready) begin
      for (int j = 0; j < 8; j++) begin
        column_sum[{word_half, 3'(j)}] <= column_next[j];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (word_ready && !word_half)
      first_half_sum <= word_sum;
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < 8; r++) begin
      if (state == IDLE)
        row_sum[r] <= '0;
      else if (word_ready && word_half && (word_row == 3'(r)))
        row_sum[r] <= PROF_Y_W'(first_half_sum) + PROF_Y_W'(word_sum);
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE)
      nonzero <= 1'b0;
    else if (word_ready && (word_sum != '0))
      nonzero <= 1'b1;
  end

  // ENERGIES
  // One squarer serves both axes: the 16 column sums first, then the 8 row sums. The operand
  // is registered ahead of the squarer.
  logic [PROF_Y_W-1:0] square_operand_next;
  logic [PROF_Y_W-1:0] square_operand;
  logic                operand_valid;
  logic                operand_is_row;

  always_comb begin
    if (energy_count[4])
      square_operand_next = row_sum[energy_count[2:0]];
    else
      square_operand_next = PROF_Y_W'(column_sum[energy_count[3:0]]);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      energy_count  <= '0;
      operand_valid <= 1'b0;
      square_valid  <= 1'b0;
    end else begin
      if (state == ENERGY)
        energy_count <= energy_count + 5'd1;
      else
        energy_count <= '0;
      operand_valid <= (state == ENERGY) && (energy_count < 5'd24);
      square_valid  <= operand_valid;
    end
  end

  always_ff @(posedge clk) begin
    square_operand <= square_operand_next;
    operand_is_row <= energy_count[4];
    square         <= square_operand * square_operand;
    square_is_row  <= operand_is_row;
  end

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      energy_x <= '0;
      energy_y <= '0;
    end else if (square_valid) begin
      if (square_is_row)
        energy_y <= energy_y + ENERGY_W'(square);
      else
        energy_x <= energy_x + ENERGY_W'(square);
    end
  end

  // HELD SET
  always_ff @(posedge clk) begin
    if (rst)
      held_valid <= 1'b0;
    else if (hand_over)
      held_valid <= 1'b1;
    else if (held_release)
      held_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (hand_over) begin
      held_search     <= !job_skip && nonzero;
      held_malformed  <= job_malformed;
      held_configured <= job_configured;
      held_slot       <= head[3:0];
      held_len_x      <= {1'b0, cols_m1} + 5'd1;
      held_len_y      <= {1'b0, rows_m1} + 4'd1;
      held_angle_x    <= job_angle_x;
      held_angle_y    <= job_angle_y;
      held_energy_x   <= energy_x;
      held_energy_y   <= energy_y;
      for (int c = 0; c < 16; c++) begin
        held_profile_x[PROF_X_W*c +: PROF_X_W] <= column_sum[c];
      end
      for (int r = 0; r < 8; r++) begin
        held_profile_y[PROF_Y_W*r +: PROF_Y_W] <= row_sum[r];
      end
    end
  end

endmodule
