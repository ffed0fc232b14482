// Neighbour exchange switch

module top_switch
  import weser_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic [ROW_LINK_BITS-1:0] row_tx_data [8],
  input  logic [7:0] row_tx_valid,
  output logic [ROW_LINK_BITS-1:0] row_rx_data [8],
  output logic [7:0] row_rx_valid,
  input  logic [COLUMN_LINK_BITS-1:0] col_tx_data [8],
  input  logic [7:0] col_tx_valid,
  output logic [COLUMN_LINK_BITS-1:0] col_rx_data [8],
  output logic [7:0] col_rx_valid
);

  // Row links across the horizontal seam
  top_link_stage #(.WIDTH(ROW_LINK_BITS)) row_link_0_4 (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .in_data(row_tx_data[0]),
    .in_valid(row_tx_valid[0]),
    .out_data(row_rx_data[4]),
    .out_valid(row_rx_valid[4])
  );

  top_link_stage #(.WIDTH(ROW_LINK_BITS)) row_link_4_0 (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .in_data(row_tx_data[4]),
    .in_valid(row_tx_valid[4]),
    .out_data(row_rx_data[0]),
    .out_valid(row_rx_valid[0])
  );

  top_link_stage #(.WIDTH(ROW_LINK_BITS)) row_link_1_5 (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .in_data(row_tx_data[1]),
    .in_valid(row_tx_valid[1]),
    .out_data(row_rx_data[5]),
    .out_valid(row_rx_valid[5])
  );

  top_link_stage #(.WIDTH(ROW_LINK_BITS)) row_link_5_1 (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .in_data(row_tx_data[5]),
    .in_valid(row_tx_valid[5]),
    .out_data(row_rx_data[1]),
    .out_valid(row_rx_valid[1])
  );

  top_link_stage #(.WIDTH(ROW_LINK_BITS)) row_link_2_6 (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .in_data(row_tx_data[2]),
    .in_valid(row_tx_valid[2]),
    .out_data(row_rx_data[6]),
    .out_valid(row_rx_valid[6])
  );

  top_link_stage #(.WIDTH(ROW_LINK_BITS)) row_link_6_2 (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .in_data(row_tx_data[6]),
    .in_valid(row_tx_valid[6]),
    .out_data(row_rx_data[2]),
    .out_valid(row_rx_valid[2])
  );

  top_link_stage #(.WIDTH(ROW_LINK_BITS)) row_link_3_7 (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .in_data(row_tx_data[3]),
    .in_valid(row_tx_valid[3]),
    .out_data(row_rx_data[7]),
    .out_valid(row_rx_valid[7])
  );

  top_link_stage #(.WIDTH(ROW_LINK_BITS)) row_link_7_3 (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .in_data(row_tx_data[7]),
    .in_valid(row_tx_valid[7]),
    .out_data(row_rx_data[3]),
    .out_valid(row_rx_valid[3])
  );

  // Column links from east to west
  top_link_stage #(.WIDTH(COLUMN_LINK_BITS)) col_link_1_0 (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .in_data(col_tx_data[1]),
    .in_valid(col_tx_valid[1]),
    .out_data(col_rx_data[0]),
    .out_valid(col_rx_valid[0])
  );

  top_link_stage #(.WIDTH(COLUMN_LINK_BITS)) col_link_2_1 (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .in_data(col_tx_data[2]),
    .in_valid(col_tx_valid[2]),
    .out_data(col_rx_data[1]),
    .out_valid(col_rx_valid[1])
  );

  top_link_stage #(.WIDTH(COLUMN_LINK_BITS)) col_link_3_2 (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .in_data(col_tx_data[3]),
    .in_valid(col_tx_valid[3]),
    .out_data(col_rx_data[2]),
    .out_valid(col_rx_valid[2])
  );

  top_link_stage #(.WIDTH(COLUMN_LINK_BITS)) col_link_5_4 (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .in_data(col_tx_data[5]),
    .in_valid(col_tx_valid[5]),
    .out_data(col_rx_data[4]),
    .out_valid(col_rx_valid[4])
  );

  top_link_stage #(.WIDTH(COLUMN_LINK_BITS)) col_link_6_5 (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .in_data(col_tx_data[6]),
    .in_valid(col_tx_valid[6]),
    .out_data(col_rx_data[5]),
    .out_valid(col_rx_valid[5])
  );

  top_link_stage #(.WIDTH(COLUMN_LINK_BITS)) col_link_7_6 (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .in_data(col_tx_data[7]),
    .in_valid(col_tx_valid[7]),
    .out_data(col_rx_data[6]),
    .out_valid(col_rx_valid[6])
  );

  // Tie off the east ends of both rows
  assign col_rx_data[3] = '0;
  assign col_rx_valid[3] = 1'b0;
  assign col_rx_data[7] = '0;
  assign col_rx_valid[7] = 1'b0;

endmodule
