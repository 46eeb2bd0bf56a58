// Cluster bins and the template read address of the search.
module csu_template_addr (
  input  logic       clk,
  input  logic       rst,
  input  logic       start,
  input  logic [4:0] len_x,
  input  logic [3:0] len_y,
  input  logic [1:0] angle_x,
  input  logic [1:0] angle_y,
  input  logic       read,           // issue a template and norm read
  input  logic       read_axis,
  input  logic [1:0] read_shift,
  output logic [3:0] bin_x,
  output logic [3:0] bin_y,
  output logic       tmpl_read,
  output logic [6:0] tmpl_index
);

  logic [4:0] cols_less_one;
  logic [3:0] rows_less_one;
  logic [3:0] cluster_bin_x;
  logic [3:0] cluster_bin_y;
  logic [3:0] read_bin;

  // BINS
  assign cols_less_one = len_x - 5'd1;
  assign rows_less_one = len_y - 4'd1;
  assign cluster_bin_x = {angle_x, cols_less_one[3:2]};
  assign cluster_bin_y = {angle_y, rows_less_one[2:1]};
  assign read_bin = read_axis ? cluster_bin_y : cluster_bin_x;

  // The bins are kept for the result after done, when the cluster inputs may change.
  always_ff @(posedge clk) begin
    if (rst) begin
      bin_x <= 4'd0;
      bin_y <= 4'd0;
    end else if (start) begin
      bin_x <= cluster_bin_x;
      bin_y <= cluster_bin_y;
    end
  end

  // ADDRESS REGISTER
  always_ff @(posedge clk) begin
    if (rst)
      tmpl_read <= 1'b0;
    else
      tmpl_read <= read;
  end

  always_ff @(posedge clk) begin
    if (read)
      tmpl_index <= {read_axis, read_bin, read_shift};
  end

endmodule
