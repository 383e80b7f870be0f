// Bank crossbar between the residue banks and the lanes, with registered selects and a registered output.
module ksd_crossbar #(
  parameter int LANES_FED = 8
) (
  input  logic                          clk,
  input  logic [LANES_FED-1:0][3:0]     lane_bank,
  input  logic                          load,
  input  logic [7:0][63:0]              bank_data,
  output logic [LANES_FED-1:0][63:0]    residue
);

  logic [LANES_FED-1:0][3:0] select;

  always_ff @(posedge clk)
    select <= lane_bank;

  // Lane i takes residue p + i with p even, which both bank maps keep in a bank of the parity of i. Each lane
  // therefore picks one of four banks, by a one-hot select that is empty for a lane outside the window, so
  // that lane carries zero and its digits come out zero.
  for (genvar i = 0; i < LANES_FED; i++) begin : lanes
    logic [63:0] picked;

    always_comb begin
      picked = '0;
      for (int b = 0; b < 4; b++)
        picked = picked | ({64{select[i][b]}} & bank_data[2 * b + i % 2]);
    end

    always_ff @(posedge clk)
      if (load)
        residue[i] <= picked;
  end

endmodule
