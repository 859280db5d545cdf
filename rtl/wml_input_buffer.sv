// Two-entry flit buffer of one router input, with the head's route stored beside it.
module wml_input_buffer
  import wml_pkg::*;
  import wml_tile_pkg::*;
#(
  parameter int INPUT = ROLE_LOCAL
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [COORD_BITS-1:0] tile_x,
  input  logic [COORD_BITS-1:0] tile_y,

  input  logic in_valid,
  input  logic [FLIT_BITS-1:0] in_flit,
  output logic in_ready,

  input  logic pop,
  output logic front_valid,
  output logic [FLIT_BITS-1:0] front_flit,
  output logic [PORTS-1:0] front_route
);

  logic [PORTS-1:0] in_route;
  logic push;
  logic store;
  logic write;
  logic route_empty;
  logic expect_head;
  logic discard;
  logic back_valid;
  logic [FLIT_BITS-1:0] back_flit;
  logic [PORTS-1:0] back_route;
  logic front_valid_next;
  logic back_valid_next;
  logic front_load;
  logic back_load;

  // ROUTE OF THE INCOMING FLIT
  wml_route #(
    .INPUT(INPUT)
  ) u_route (
    .tile_x(tile_x),
    .tile_y(tile_y),
    .dest_x(in_flit[HEAD_DEST_X +: COORD_BITS]),
    .dest_y(in_flit[HEAD_DEST_Y +: COORD_BITS]),
    .mask_x(in_flit[HEAD_MASK_X +: COORD_BITS]),
    .mask_y(in_flit[HEAD_MASK_Y +: COORD_BITS]),
    .route(in_route)
  );

  // PACKET BOUNDARIES
  // A head that no output wants is dropped here with the rest of its packet, so
  // the allocator only ever sees heads with at least one output.
  assign push = in_valid && in_ready;
  assign route_empty = in_route == '0;
  assign store = push && !discard && !(expect_head && route_empty);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expect_head <= 1'b1;
      discard <= 1'b0;
    end else if (push) begin
      expect_head <= in_flit[FLIT_LAST];
      discard <= !in_flit[FLIT_LAST] && (discard || (expect_head && route_empty));
    end
  end

  // OCCUPANCY
  always_comb begin
    if (front_valid)
      front_valid_next = !pop || back_valid || store;
    else
      front_valid_next = store;

    if (back_valid)
      back_valid_next = !pop;
    else
      back_valid_next = store && front_valid && !pop;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      front_valid <= 1'b0;
      back_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      front_valid <= front_valid_next;
      back_valid <= back_valid_next;
      in_ready <= !back_valid_next;
    end
  end

  // ENTRIES
  // The back entry is written on every stored flit while the front is taken, even
  // when the flit goes straight to the front, which keeps pop out of its enable.
  // A head that no output wants is written too but never marked valid, which keeps
  // the route decode of the incoming flit out of the clock-gate enables.
  assign write = push && !discard;
  assign front_load = (pop && back_valid) || (write && (!front_valid || pop));
  assign back_load = write && front_valid;

  // ENTRY SLICES
  // Each entry is clocked in slices of about 32 flops with a gate per slice,
  // placed among its flops. The tree below a gate then stays shallow, and the
  // gate's clock arrives close to that of the flops that drive its enable.
  localparam int SLICE_BITS = 32;
  localparam int SLICES = FLIT_BITS / SLICE_BITS;    // the last slice takes the last bit

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    localparam int LOW = s * SLICE_BITS;
    localparam int WIDTH = s == SLICES - 1 ? FLIT_BITS - LOW : SLICE_BITS;
    logic front_clk;
    logic back_clk;

    wml_clock_gate u_front_gate (
      .clk(clk),
      .enable(front_load),
      .test_enable(scan_en),
      .gated_clk(front_clk)
    );

    wml_clock_gate u_back_gate (
      .clk(clk),
      .enable(back_load),
      .test_enable(scan_en),
      .gated_clk(back_clk)
    );

    always_ff @(posedge front_clk) begin
      if (back_valid)
        front_flit[LOW +: WIDTH] <= back_flit[LOW +: WIDTH];
      else
        front_flit[LOW +: WIDTH] <= in_flit[LOW +: WIDTH];
    end

    always_ff @(posedge back_clk) begin
      back_flit[LOW +: WIDTH] <= in_flit[LOW +: WIDTH];
    end

    // Route with the head fields
    if (s == 0) begin : g_route
      always_ff @(posedge front_clk) begin
        if (back_valid)
          front_route <= back_route;
        else
          front_route <= in_route;
      end

      always_ff @(posedge back_clk) begin
        back_route <= in_route;
      end
    end
  end

endmodule
