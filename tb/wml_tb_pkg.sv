`timescale 1ns/1ps

// Scoreboard, traffic planning and run settings of the quad testbench.
package wml_tb_pkg;

  import wml_pkg::PORT_LOCAL;
  import wml_pkg::PORT_NORTH;
  import wml_pkg::PORT_EAST;
  import wml_pkg::PORT_SOUTH;
  import wml_pkg::PORT_WEST;

  // OUTER LINKS AND TILES
  localparam int LINKS = 8;
  localparam int LINK_N0 = 0;
  localparam int LINK_N1 = 1;
  localparam int LINK_S0 = 2;
  localparam int LINK_S1 = 3;
  localparam int LINK_E0 = 4;
  localparam int LINK_E1 = 5;
  localparam int LINK_W0 = 6;
  localparam int LINK_W1 = 7;

  localparam int TILES = 4;
  localparam int TILE_SW = 0;
  localparam int TILE_SE = 1;
  localparam int TILE_NW = 2;
  localparam int TILE_NE = 3;

  localparam int MAX_PACKETS = 4096;

  typedef struct packed {
    logic [15:0] id;
    logic [255:0] head;
    logic [8:0] data_flits;               // flits actually sent, count + 1 unless malformed
    logic from_memory;                    // data comes from the AXI4 slave
    logic [39:0] address;                 // first beat
    logic [39:0] error_first;             // error window in force at the fetch
    logic [39:0] error_last;
    logic external_error;                 // one tile outside the quad reports an error
  } packet_t;

  typedef struct packed {
    logic [15:0] id;
    logic [2:0] link;
    logic [12:0] report;
  } deferred_t;

  typedef struct packed {
    logic [15:0] id;
    logic [39:0] address;                 // next beat to be requested
    logic [8:0] beats;                    // beats not yet requested
  } fetch_t;

  // PLACEMENT
  int quad_x = 0;
  int quad_y = 0;

  // SCOREBOARD
  packet_t link_out_expected [LINKS][$];
  packet_t link_in_pending [LINKS][$];
  logic [12:0] done_out_expected [LINKS][$];
  logic [12:0] done_in_pending [LINKS][$];
  packet_t bank_loads [TILES][2][$];
  deferred_t deferred [$];
  fetch_t fetch_expected [$];
  int copies_left [MAX_PACKETS] = '{default: 0};
  int next_id = 0;
  int errors = 0;
  string first_error = "";

  // RUN SETTINGS
  int seed = 1;
  int sink_stall_percent = 0;
  int source_gap_percent = 0;
  bit source_hold [LINKS] = '{default: 0}; // stop offering flits, also inside a packet
  int done_stall_percent = 0;
  int done_gap_percent = 0;
  bit done_hold [LINKS] = '{default: 0}; // done sink refuses every report
  bit done_ordered [LINKS] = '{default: 0}; // done sink takes reports only in the listed order
  int axi_latency = 4;
  int axi_latency_spread = 0;
  int axi_arready_stall_percent = 0;
  int axi_rgap_percent = 0;
  bit axi_hold = 0;                       // arready held low
  logic [39:0] error_first = '1;          // empty window
  logic [39:0] error_last = '0;
  bit error_decode = 0;                   // DECERR instead of SLVERR
  int pe_hold_cycles [TILES] = '{default: 0};
  bit pe_hold [TILES][2] = '{default: '{default: 0}}; // keep a ready bank until cleared
  bit pe_probe [TILES] = '{default: 0};   // read a bank that is not ready, expect zeros
  bit pe_spurious_release [TILES] = '{default: 0};

  // MEASUREMENTS
  int packets_seen = 0;
  int rows_checked = 0;
  int reports_seen = 0;
  int reports_sent = 0;
  int packets_sent = 0;
  int beats_served = 0;
  longint first_beat_cycle = -1;
  longint last_ready_cycle [TILES] = '{default: 0};
  longint flits_delivered [TILES] = '{default: 0};
  longint packet_ready_cycle [MAX_PACKETS] = '{default: -1};
  longint fetch_start_cycle [MAX_PACKETS] = '{default: -1};
  longint fetch_end_cycle [MAX_PACKETS] = '{default: -1};
  longint report_cycle [logic [12:0]];   // cycle in which a done sink took the report

  // DEADLOCK RULE
  typedef struct {
    int id;
    int src_x;
    int src_y;
    bit multicast;
    int x_low;                            // route rectangle
    int x_high;
    int y_low;
    int y_high;
  } flight_t;

  flight_t flights [$];                   // packets scheduled and maybe still in flight
  int sending_id [LINKS] = '{default: -1}; // packet that each neighbor source is sending
  string rule_waiver = "";                // directed allocator test that must break the rule
  int waived_pairs = 0;

  // Checks and traffic planning are static methods so that each is compiled once, not
  // copied into every call site.
  class scoreboard;

    // CHECK RESULTS
    static function automatic void fail(string message);
      errors++;
      if (errors == 1)
        first_error = message;
      $display("BENCH FAIL %s", message);
      $error("%s", message);
    endfunction

    // RANDOM NUMBERS
    // Callers keep the state and pass it by value, so no model shares a sequence with another.
    static function automatic int unsigned next_random(int unsigned state);
      int unsigned x;
      x = state;
      x ^= x << 13;
      x ^= x >> 17;
      x ^= x << 5;
      return x;
    endfunction

    // DATA
    static function automatic logic [31:0] mix(logic [31:0] value);
      logic [31:0] x;
      x = value;
      x ^= x >> 16;
      x *= 32'h7FEB352D;
      x ^= x >> 15;
      x *= 32'h846CA68B;
      x ^= x >> 16;
      return x;
    endfunction

    // Word 0 and the low byte of word 1 hold the beat's address so that a wrong row is easy to
    // read in a log. The other bits are hashed so that every data bit takes both values.
    static function automatic logic [255:0] memory_data(logic [39:0] address);
      logic [255:0] data;
      for (int i = 1; i < 8; i++)
        data[32*i +: 32] = mix(address[39:8] ^ mix({address[7:5], 5'(i), 24'h5EC1A7}));
      data[39:0] = address;
      return data;
    endfunction

    static function automatic logic [255:0] neighbor_data(logic [15:0] id, int k);
      logic [255:0] data;
      data[31:0] = {id, 16'(k)};
      for (int i = 1; i < 8; i++)
        data[32*i +: 32] = mix({id, 8'(k), 8'(i)});
      return data;
    endfunction

    static function automatic bit beat_in_error(logic [39:0] address, logic [39:0] first,
                                                logic [39:0] last);
      return address >= first && address <= last;
    endfunction

    static function automatic logic [255:0] flit_data(packet_t p, int k);
      logic [39:0] address;
      if (!p.from_memory)
        return neighbor_data(p.id, k);
      address = p.address + 40'(32 * k);
      if (beat_in_error(address, p.error_first, p.error_last))
        return ~memory_data(address);
      return memory_data(address);
    endfunction

    // HEAD AND REPORT FIELDS
    static function automatic logic [255:0] make_head(int dest_x, int dest_y, int mask_x,
                                                      int mask_y, int flits, int bank, int offset,
                                                      bit complete, int src_x, int src_y, int tag);
      logic [255:0] head;
      head = '0;
      head[2:0] = 3'(dest_x & ~mask_x);
      head[5:3] = 3'(dest_y & ~mask_y);
      head[8:6] = 3'(mask_x);
      head[11:9] = 3'(mask_y);
      head[12] = (mask_x != 0) || (mask_y != 0);
      head[20:13] = 8'(flits - 1);
      head[21] = 1'(bank);
      head[29:22] = 8'(offset);
      head[30] = complete;
      head[33:31] = 3'(src_x);
      head[36:34] = 3'(src_y);
      head[42:37] = 6'(tag);
      return head;
    endfunction

    static function automatic logic [12:0] make_report(int src_x, int src_y, int tag, bit error);
      return {error, 6'(tag), 3'(src_y), 3'(src_x)};
    endfunction

    static function automatic string link_name(int link);
      string names [LINKS] = '{"n0", "n1", "s0", "s1", "e0", "e1", "w0", "w1"};
      return names[link];
    endfunction

    static function automatic string tile_name(int tile);
      string names [TILES] = '{"sw", "se", "nw", "ne"};
      return names[tile];
    endfunction

    // GEOMETRY
    static function automatic bit in_quad(int x, int y);
      return x >= 0 && x < 8 && y >= 0 && y < 8 && (x >> 1) == quad_x && (y >> 1) == quad_y;
    endfunction

    static function automatic int tile_index(int x, int y);
      return ((y & 1) << 1) | (x & 1);
    endfunction

    // Outer link between a tile of the quad and its neighbor outside
    static function automatic int edge_link(int inside_x, int inside_y, int outside_x,
                                            int outside_y);
      if (outside_y > inside_y)
        return (inside_x & 1) ? LINK_N1 : LINK_N0;
      if (outside_y < inside_y)
        return (inside_x & 1) ? LINK_S1 : LINK_S0;
      if (outside_x > inside_x)
        return (inside_y & 1) ? LINK_E0 : LINK_E1;
      return (inside_y & 1) ? LINK_W0 : LINK_W1;
    endfunction

    // Done reports go X first along the reporting tile's row, then Y along the root's column.
    static function automatic void report_route(int x, int y, int root_x, int root_y,
                                                output int enter_link, output int exit_link);
      int cx;
      int cy;
      int nx;
      int ny;
      enter_link = -1;
      exit_link = -1;
      cx = x;
      cy = y;
      while (cx != root_x || cy != root_y) begin
        nx = cx;
        ny = cy;
        if (cx != root_x)
          nx = cx + ((root_x > cx) ? 1 : -1);
        else
          ny = cy + ((root_y > cy) ? 1 : -1);
        if (!in_quad(cx, cy) && in_quad(nx, ny))
          enter_link = edge_link(nx, ny, cx, cy);
        if (in_quad(cx, cy) && !in_quad(nx, ny))
          exit_link = edge_link(cx, cy, nx, ny);
        cx = nx;
        cy = ny;
      end
    endfunction

    // PACKET PLANNING
    static function automatic void mesh_hop(packet_t p, int x, int y, int nx, int ny);
      int link;
      if (!in_quad(x, y) && in_quad(nx, ny)) begin
        link = edge_link(nx, ny, x, y);
        link_in_pending[link].push_back(p);
      end
      if (in_quad(x, y) && !in_quad(nx, ny)) begin
        link = edge_link(x, y, nx, ny);
        link_out_expected[link].push_back(p);
        copies_left[p.id % MAX_PACKETS]++;
      end
    endfunction

    // Number of links by which a packet's tree enters the quad
    static function automatic int entries(logic [255:0] head);
      int src_x;
      int src_y;
      int xlo;
      int xhi;
      int ylo;
      int yhi;
      int count;
      src_x = int'(head[33:31]);
      src_y = int'(head[36:34]);
      xlo = int'(head[2:0] & ~head[8:6]);
      xhi = int'(head[2:0] | head[8:6]);
      ylo = int'(head[5:3] & ~head[11:9]);
      yhi = int'(head[5:3] | head[11:9]);
      count = 0;
      for (int x = src_x; x < xhi; x++)
        count += int'(!in_quad(x, src_y) && in_quad(x + 1, src_y));
      for (int x = src_x; x > xlo; x--)
        count += int'(!in_quad(x, src_y) && in_quad(x - 1, src_y));
      for (int x = xlo; x <= xhi; x++) begin
        for (int y = src_y; y < yhi; y++)
          count += int'(!in_quad(x, y) && in_quad(x, y + 1));
        for (int y = src_y; y > ylo; y--)
          count += int'(!in_quad(x, y) && in_quad(x, y - 1));
      end
      return count;
    endfunction

    // Walks the XY multicast tree of a packet over the whole mesh and records what the quad
    // must take in, deliver, send out and report.
    static function automatic void plan_packet(packet_t p);
      int src_x;
      int src_y;
      int xlo;
      int xhi;
      int ylo;
      int yhi;
      int tag;
      int enter_link;
      int exit_link;
      bit own;
      bit error;
      bit error_given;
      logic [12:0] report;

      src_x = int'(p.head[33:31]);
      src_y = int'(p.head[36:34]);
      xlo = int'(p.head[2:0] & ~p.head[8:6]);
      xhi = int'(p.head[2:0] | p.head[8:6]);
      ylo = int'(p.head[5:3] & ~p.head[11:9]);
      yhi = int'(p.head[5:3] | p.head[11:9]);
      tag = int'(p.head[42:37]);
      own = src_x == 2 * quad_x && src_y == 2 * quad_y;
      copies_left[p.id % MAX_PACKETS] = 0;
      packet_ready_cycle[p.id % MAX_PACKETS] = -1;
      fetch_start_cycle[p.id % MAX_PACKETS] = -1;
      fetch_end_cycle[p.id % MAX_PACKETS] = -1;

      // X then Y hops
      for (int x = src_x; x < xhi; x++)
        mesh_hop(p, x, src_y, x + 1, src_y);
      for (int x = src_x; x > xlo; x--)
        mesh_hop(p, x, src_y, x - 1, src_y);
      for (int x = xlo; x <= xhi; x++) begin
        for (int y = src_y; y < yhi; y++)
          mesh_hop(p, x, y, x, y + 1);
        for (int y = src_y; y > ylo; y--)
          mesh_hop(p, x, y, x, y - 1);
      end

      // deliveries and their reports
      error_given = 0;
      for (int y = ylo; y <= yhi; y++) begin
        for (int x = xlo; x <= xhi; x++) begin
          if (in_quad(x, y)) begin
            bank_loads[tile_index(x, y)][p.head[21]].push_back(p);
            error = int'(p.data_flits) != int'(p.head[20:13]) + 1;
            if (!own) begin
              report_route(x, y, src_x, src_y, enter_link, exit_link);
              done_out_expected[exit_link].push_back(make_report(src_x, src_y, tag, error));
            end
          end else begin
            error = p.external_error && !error_given;
            error_given |= error;
            report = make_report(src_x, src_y, tag, error);
            report_route(x, y, src_x, src_y, enter_link, exit_link);
            if (enter_link >= 0)
              deferred.push_back('{id: p.id, link: 3'(enter_link), report: report});
            if (enter_link >= 0 && exit_link >= 0)
              done_out_expected[exit_link].push_back(report);
          end
        end
      end

      if (copies_left[p.id % MAX_PACKETS] == 0)
        release_reports(p.id);
      schedule(p, src_x, src_y);
    endfunction

    // ENTRY PACKETS
    // A packet offered on an outer link is followed from the tile where it enters, by the
    // routing table, whatever its source. Tiles outside the quad are not modelled, so only
    // the copies that leave the quad and the reports of its own tiles are recorded.
    static function automatic void plan_entry(packet_t p, int link, bit offer = 1);
      int queue_x [$];
      int queue_y [$];
      int queue_from [$];
      int x;
      int y;
      int from;
      int xlo;
      int xhi;
      int ylo;
      int yhi;
      int enter_link;
      int exit_link;
      bit in_column;
      bit in_row;

      xlo = int'(p.head[2:0] & ~p.head[8:6]);
      xhi = int'(p.head[2:0] | p.head[8:6]);
      ylo = int'(p.head[5:3] & ~p.head[11:9]);
      yhi = int'(p.head[5:3] | p.head[11:9]);
      copies_left[p.id % MAX_PACKETS] = 0;
      packet_ready_cycle[p.id % MAX_PACKETS] = -1;
      if (offer)
        link_in_pending[link].push_back(p);

      entry_tile(link, x, y, from);
      schedule(p, x, y);
      queue_x.push_back(x);
      queue_y.push_back(y);
      queue_from.push_back(from);

      while (queue_x.size() > 0) begin
        x = queue_x.pop_front();
        y = queue_y.pop_front();
        from = queue_from.pop_front();
        in_column = xlo <= x && x <= xhi;
        in_row = ylo <= y && y <= yhi;

        // outputs in compass order
        if (in_column && yhi > y && from != PORT_NORTH)
          entry_hop(p, x, y, x, y + 1, PORT_SOUTH, queue_x, queue_y, queue_from);
        if (xhi > x && from == PORT_WEST)
          entry_hop(p, x, y, x + 1, y, PORT_WEST, queue_x, queue_y, queue_from);
        if (in_column && ylo < y && from != PORT_SOUTH)
          entry_hop(p, x, y, x, y - 1, PORT_NORTH, queue_x, queue_y, queue_from);
        if (xlo < x && from == PORT_EAST)
          entry_hop(p, x, y, x - 1, y, PORT_EAST, queue_x, queue_y, queue_from);

        // delivery and its report
        if (in_column && in_row) begin
          bank_loads[tile_index(x, y)][p.head[21]].push_back(p);
          report_route(x, y, int'(p.head[33:31]), int'(p.head[36:34]), enter_link, exit_link);
          if (exit_link >= 0)
            done_out_expected[exit_link].push_back(
                make_report(int'(p.head[33:31]), int'(p.head[36:34]), int'(p.head[42:37]),
                            int'(p.data_flits) != int'(p.head[20:13]) + 1));
        end
      end
    endfunction

    static function automatic void entry_hop(packet_t p, int x, int y, int nx, int ny, int from,
                                             ref int queue_x [$], ref int queue_y [$],
                                             ref int queue_from [$]);
      if (in_quad(nx, ny)) begin
        queue_x.push_back(nx);
        queue_y.push_back(ny);
        queue_from.push_back(from);
      end else begin
        link_out_expected[edge_link(x, y, nx, ny)].push_back(p);
        copies_left[p.id % MAX_PACKETS]++;
      end
    endfunction

    // Tile behind an outer link and the side by which a flit on the link enters it
    static function automatic void entry_tile(int link, output int x, output int y,
                                              output int from);
      x = 2 * quad_x + int'(link == LINK_N1 || link == LINK_S1 || link == LINK_E0
                            || link == LINK_E1);
      y = 2 * quad_y + int'(link == LINK_N0 || link == LINK_N1 || link == LINK_E0
                            || link == LINK_W0);
      case (link)
        LINK_N0, LINK_N1: from = PORT_NORTH;
        LINK_S0, LINK_S1: from = PORT_SOUTH;
        LINK_E0, LINK_E1: from = PORT_EAST;
        default: from = PORT_WEST;
      endcase
    endfunction

    // A report that starts at tile (x, y) outside the quad and goes by X then Y to (dest_x,
    // dest_y). Returns 0 when its path misses the quad. A report that ends at a tile of the
    // quad is dropped there unseen, since it names no root that the quad serves.
    static function automatic bit plan_transit_report(int x, int y, int dest_x, int dest_y,
                                                      int tag, bit error);
      int enter_link;
      int exit_link;
      logic [12:0] report;
      report_route(x, y, dest_x, dest_y, enter_link, exit_link);
      if (enter_link < 0)
        return 0;
      report = make_report(dest_x, dest_y, tag, error);
      done_in_pending[enter_link].push_back(report);
      if (exit_link >= 0)
        done_out_expected[exit_link].push_back(report);
      return 1;
    endfunction

    // Side by which an X-then-Y report from (x, y) to (dest_x, dest_y) enters and leaves tile
    // (tile_x, tile_y): PORT_LOCAL where it starts or ends there, -1 where it does not pass.
    static function automatic void report_sides(int x, int y, int dest_x, int dest_y, int tile_x,
                                                int tile_y, output int enter_side,
                                                output int leave_side);
      int cx;
      int cy;
      int from;
      cx = x;
      cy = y;
      from = PORT_LOCAL;
      enter_side = -1;
      leave_side = -1;
      forever begin
        if (cx == tile_x && cy == tile_y) begin
          enter_side = from;
          if (cx != dest_x)
            leave_side = (dest_x > cx) ? PORT_EAST : PORT_WEST;
          else if (cy != dest_y)
            leave_side = (dest_y > cy) ? PORT_NORTH : PORT_SOUTH;
          else
            leave_side = PORT_LOCAL;
          return;
        end
        if (cx == dest_x && cy == dest_y)
          return;
        if (cx != dest_x) begin
          from = (dest_x > cx) ? PORT_WEST : PORT_EAST;
          cx += (dest_x > cx) ? 1 : -1;
        end else begin
          from = (dest_y > cy) ? PORT_SOUTH : PORT_NORTH;
          cy += (dest_y > cy) ? 1 : -1;
        end
      end
    endfunction

    // Reports of tiles outside the quad start once every copy of the packet has left it.
    static function automatic void release_reports(logic [15:0] id);
      for (int i = 0; i < deferred.size(); i++) begin
        if (deferred[i].id == id) begin
          done_in_pending[deferred[i].link].push_back(deferred[i].report);
          deferred.delete(i);
          i--;
        end
      end
    endfunction

    static function automatic void packet_left(logic [15:0] id);
      copies_left[id % MAX_PACKETS]--;
      if (copies_left[id % MAX_PACKETS] == 0)
        release_reports(id);
    endfunction

    // Takes back the plan of a descriptor that the quad refused; none of its beats may have
    // been requested.
    static function automatic void withdraw_packet(logic [15:0] id, int beats);
      bit untouched;
      for (int l = 0; l < LINKS; l++)
        for (int i = 0; i < link_out_expected[l].size(); i++)
          if (link_out_expected[l][i].id == id) begin
            link_out_expected[l].delete(i);
            i--;
          end
      for (int t = 0; t < TILES; t++)
        for (int b = 0; b < 2; b++)
          for (int i = 0; i < bank_loads[t][b].size(); i++)
            if (bank_loads[t][b][i].id == id) begin
              bank_loads[t][b].delete(i);
              i--;
            end
      for (int i = 0; i < deferred.size(); i++)
        if (deferred[i].id == id) begin
          deferred.delete(i);
          i--;
        end
      untouched = 0;
      for (int i = 0; i < fetch_expected.size(); i++)
        if (fetch_expected[i].id == id) begin
          untouched = int'(fetch_expected[i].beats) == beats;
          fetch_expected.delete(i);
          i--;
        end
      if (!untouched)
        fail($sformatf("refused descriptor (packet %0d) was fetched", id));
      copies_left[id % MAX_PACKETS] = 0;
    endfunction

    // DEADLOCK RULE
    // A packet may be in flight beside a multicast from another quad only when their route
    // rectangles are disjoint. Each packet is held to the rule as it is scheduled, against
    // every packet with flits still to fetch, send, deliver or see leave the quad. A head
    // that arbitrates as a multicast counts as one even when it names a single tile.
    static function automatic bit in_flight(flight_t f);
      if (copies_left[f.id % MAX_PACKETS] > 0)
        return 1;
      foreach (sending_id[l])
        if (sending_id[l] == f.id)
          return 1;
      foreach (fetch_expected[i])
        if (int'(fetch_expected[i].id) == f.id)
          return 1;
      for (int l = 0; l < LINKS; l++)
        foreach (link_in_pending[l][i])
          if (int'(link_in_pending[l][i].id) == f.id)
            return 1;
      for (int t = 0; t < TILES; t++)
        for (int b = 0; b < 2; b++)
          foreach (bank_loads[t][b][i])
            if (int'(bank_loads[t][b][i].id) == f.id)
              return 1;
      return 0;
    endfunction

    // Packets that the scoreboard has finished with are dropped from the list on the way.
    static function automatic int flights_open();
      for (int i = 0; i < flights.size(); i++)
        if (!in_flight(flights[i])) begin
          flights.delete(i);
          i--;
        end
      return flights.size();
    endfunction

    static function automatic string flight_name(flight_t f);
      return $sformatf("%0s %0d from (%0d,%0d) with route rectangle x %0d..%0d y %0d..%0d",
                       f.multicast ? "multicast" : "unicast", f.id, f.src_x, f.src_y, f.x_low,
                       f.x_high, f.y_low, f.y_high);
    endfunction

    // The rectangle also holds the tile by which the packet enters the quad, since heads
    // offered on a link that no legal source would use are routed from there.
    static function automatic void schedule(packet_t p, int entry_x, int entry_y);
      flight_t f;
      bit apart;
      f.id = int'(p.id);
      f.src_x = int'(p.head[33:31]);
      f.src_y = int'(p.head[36:34]);
      f.multicast = p.head[12] || p.head[8:6] != 0 || p.head[11:9] != 0;
      f.x_low = int'(p.head[2:0] & ~p.head[8:6]);
      f.x_high = int'(p.head[2:0] | p.head[8:6]);
      f.y_low = int'(p.head[5:3] & ~p.head[11:9]);
      f.y_high = int'(p.head[5:3] | p.head[11:9]);
      f.x_low = (f.src_x < f.x_low) ? f.src_x : f.x_low;
      f.x_high = (f.src_x > f.x_high) ? f.src_x : f.x_high;
      f.y_low = (f.src_y < f.y_low) ? f.src_y : f.y_low;
      f.y_high = (f.src_y > f.y_high) ? f.src_y : f.y_high;
      f.x_low = (entry_x < f.x_low) ? entry_x : f.x_low;
      f.x_high = (entry_x > f.x_high) ? entry_x : f.x_high;
      f.y_low = (entry_y < f.y_low) ? entry_y : f.y_low;
      f.y_high = (entry_y > f.y_high) ? entry_y : f.y_high;

      void'(flights_open());
      for (int i = 0; i < flights.size(); i++) begin
        if (flights[i].src_x == f.src_x && flights[i].src_y == f.src_y)
          continue;
        if (!flights[i].multicast && !f.multicast)
          continue;
        apart = f.x_high < flights[i].x_low || flights[i].x_high < f.x_low
                || f.y_high < flights[i].y_low || flights[i].y_high < f.y_low;
        if (apart)
          continue;
        if (rule_waiver == "")
          fail($sformatf("deadlock rule: %0s overlaps %0s, which is in flight",
                         flight_name(f), flight_name(flights[i])));
        else
          waived_pairs++;
      end
      flights.push_back(f);
    endfunction

    static function automatic void clear_all();
      for (int l = 0; l < LINKS; l++) begin
        link_out_expected[l].delete();
        link_in_pending[l].delete();
        done_out_expected[l].delete();
        done_in_pending[l].delete();
      end
      for (int t = 0; t < TILES; t++) begin
        bank_loads[t][0].delete();
        bank_loads[t][1].delete();
      end
      deferred.delete();
      fetch_expected.delete();
      flights.delete();
    endfunction

    static function automatic int outstanding();
      int total;
      total = deferred.size() + fetch_expected.size();
      for (int l = 0; l < LINKS; l++)
        total += link_out_expected[l].size() + link_in_pending[l].size()
                 + done_out_expected[l].size() + done_in_pending[l].size();
      for (int t = 0; t < TILES; t++)
        total += bank_loads[t][0].size() + bank_loads[t][1].size();
      return total;
    endfunction

    static function automatic void report_outstanding();
      for (int l = 0; l < LINKS; l++) begin
        if (link_out_expected[l].size() > 0)
          $display("  link %s: %0d packets not seen, first id %0d", link_name(l),
                   link_out_expected[l].size(), link_out_expected[l][0].id);
        if (link_in_pending[l].size() > 0)
          $display("  link %s: %0d packets not sent in", link_name(l), link_in_pending[l].size());
        if (done_out_expected[l].size() > 0)
          $display("  done %s: %0d reports not seen, first %h", link_name(l),
                   done_out_expected[l].size(), done_out_expected[l][0]);
        if (done_in_pending[l].size() > 0)
          $display("  done %s: %0d reports not sent in", link_name(l), done_in_pending[l].size());
      end
      for (int t = 0; t < TILES; t++)
        for (int b = 0; b < 2; b++)
          if (bank_loads[t][b].size() > 0)
            $display("  tile %s bank %0d: %0d loads not read, first id %0d", tile_name(t), b,
                     bank_loads[t][b].size(), bank_loads[t][b][0].id);
      if (deferred.size() > 0)
        $display("  %0d reports wait for their packet to leave, first id %0d", deferred.size(),
                 deferred[0].id);
      if (fetch_expected.size() > 0)
        $display("  %0d descriptors not fully fetched, next address %h", fetch_expected.size(),
                 fetch_expected[0].address);
    endfunction

  endclass

endpackage
