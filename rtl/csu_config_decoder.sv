// Broadcast writes to the engines from configuration packets.
module csu_config_decoder
  import csu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        word_valid,
  input  logic        word_ready,
  input  logic        word_job,
  input  logic        word_cfg_header,
  input  logic        word_cfg_clear,
  input  logic [63:0] word_data,
  output logic        cfg_valid,
  output logic [1:0]  cfg_sel,
  output logic [7:0]  cfg_addr
);

  localparam logic [9:0] TEMPLATE_WORDS = 10'd256;
  localparam logic [9:0] NORM_WORDS     = 10'd128;
  localparam logic [9:0] REGISTER_WORDS = 10'd33;

  // WORD KINDS
  logic config_take;
  logic header_take;
  logic clear_take;
  logic data_take;

  assign config_take = word_valid && word_ready && !word_job;
  assign header_take = config_take && word_cfg_header;
  assign clear_take  = config_take && word_cfg_clear;
  assign data_take   = config_take && !word_cfg_header && !word_cfg_clear;

  // PACKET STATE
  // The address runs on without wrap, so it is two bits wider than cfg_addr.
  logic [1:0] target;
  logic [9:0] address;
  logic [8:0] words_left;
  logic       word_counted;
  logic       address_valid;

  assign word_counted = words_left != 9'd0;

  always_comb begin
    case (target)
      SEL_TEMPLATE: address_valid = address < TEMPLATE_WORDS;
      SEL_NORM:     address_valid = address < NORM_WORDS;
      default:      address_valid = address < REGISTER_WORDS;
    endcase
  end

  always_ff @(posedge clk) begin
    if (header_take) begin
      target     <= word_data[59:58];
      address    <= 10'(word_data[57:50]);
      words_left <= word_data[49:41];
    end else if (data_take) begin
      address <= address + 10'd1;
      if (word_counted)
        words_left <= words_left - 9'd1;
    end
  end

  // WRITE REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n)
      cfg_valid <= 1'b0;
    else
      cfg_valid <= clear_take || (data_take && word_counted && address_valid);
  end

  always_ff @(posedge clk) begin
    if (clear_take) begin
      cfg_sel  <= SEL_CLEAR;
      cfg_addr <= '0;
    end else if (data_take) begin
      cfg_sel  <= target;
      cfg_addr <= address[7:0];
    end
  end

endmodule
