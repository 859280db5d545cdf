// Round-robin choice of one of five router inputs, in compass order.
module wml_round_robin
  import wml_pkg::*;
  import wml_tile_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic x_odd,
  input  logic y_odd,
  input  logic [PORTS-1:0] request,
  input  logic advance,
  output logic [PORTS-1:0] grant
);

  logic [PORTS-1:0] last;                       // input granted last, by role
  logic [PORTS-1:0][PORTS-1:0] behind;          // [i][j]: input j is searched before input i

  // Inputs granted last after which input j is searched before input i. The
  // search begins at the input after the one granted last.
  function automatic logic [PORTS-1:0] earlier_after(int j, int i, logic x_odd_tile, logic y_odd_tile);
    int origin;
    int distance_j;
    int distance_i;
    earlier_after = '0;
    for (int previous = 0; previous < PORTS; previous++) begin
      origin = compass_of_role(previous, x_odd_tile, y_odd_tile);
      distance_j = (compass_of_role(j, x_odd_tile, y_odd_tile) + 2 * PORTS - 1 - origin) % PORTS;
      distance_i = (compass_of_role(i, x_odd_tile, y_odd_tile) + 2 * PORTS - 1 - origin) % PORTS;
      earlier_after[previous] = distance_j < distance_i;
    end
  endfunction

  // SEARCH ORDER AND GRANT
  // The order comes from a register and the static coordinates, so a request
  // passes through one AND-OR level. The order tables of the four coordinate
  // parities are constants, so no arithmetic on the coordinates is built.
  for (genvar i = 0; i < PORTS; i++) begin : g_input
    for (genvar j = 0; j < PORTS; j++) begin : g_other
      if (j == i) begin : g_self
        assign behind[i][j] = 1'b0;
      end else begin : g_pair
        localparam logic [PORTS-1:0] EVEN_EVEN = earlier_after(j, i, 1'b0, 1'b0);
        localparam logic [PORTS-1:0] EVEN_ODD = earlier_after(j, i, 1'b0, 1'b1);
        localparam logic [PORTS-1:0] ODD_EVEN = earlier_after(j, i, 1'b1, 1'b0);
        localparam logic [PORTS-1:0] ODD_ODD = earlier_after(j, i, 1'b1, 1'b1);
        logic [PORTS-1:0] earlier;

        always_comb begin
          case ({x_odd, y_odd})
            2'b00: earlier = EVEN_EVEN;
            2'b01: earlier = EVEN_ODD;
            2'b10: earlier = ODD_EVEN;
            default: earlier = ODD_ODD;
          endcase
        end

        assign behind[i][j] = (last & earlier) != '0;
      end
    end

    assign grant[i] = request[i] && (request & behind[i]) == '0;
  end

  // Reset as if west had been granted, so the first search starts at local.
  always_ff @(posedge clk) begin
    if (!rst_n)
      last <= x_odd ? PORTS'(1 << ROLE_INNER_EW) : PORTS'(1 << ROLE_OUTER_EW);
    else if (advance)
      last <= grant;
  end

endmodule
