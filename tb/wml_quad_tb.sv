`timescale 1ns/1ps

// Self-checking testbench of the quad, driven from its ports only.
module wml_quad_tb;

  import wml_pkg::REG_DESC_LO;
  import wml_pkg::REG_DESC_HI;
  import wml_pkg::REG_PUSH;
  import wml_pkg::REG_ADDR_BASE;
  import wml_pkg::REG_STATUS;
  import wml_pkg::REG_COMPLETION;
  import wml_pkg::REG_IRQ_ENABLE;
  import wml_pkg::REG_IRQ_STATUS;
  import wml_pkg::PORT_LOCAL;
  import wml_pkg::PORT_NORTH;
  import wml_pkg::PORT_EAST;
  import wml_pkg::PORT_SOUTH;
  import wml_pkg::PORT_WEST;
  import wml_tb_pkg::*;

  localparam real PCLK_PERIOD_NS = 10.0;
  localparam real PCLK_OFFSET_NS = 3.317;
  localparam int QUEUE_DEPTH = 64;

  localparam int ACCEPT = 0;
  localparam int REFUSE = 1;
  localparam int EITHER = 2;

  // CLOCKS AND RESETS
  real period_ns = 0.943;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  logic [1:0] quad_x = '0;
  logic [1:0] quad_y = '0;

  // MESH AND DONE LINKS
  logic link_n0_in_valid, link_n1_in_valid, link_s0_in_valid, link_s1_in_valid;
  logic link_e0_in_valid, link_e1_in_valid, link_w0_in_valid, link_w1_in_valid;
  logic [256:0] link_n0_in_flit, link_n1_in_flit, link_s0_in_flit, link_s1_in_flit;
  logic [256:0] link_e0_in_flit, link_e1_in_flit, link_w0_in_flit, link_w1_in_flit;
  logic link_n0_in_ready, link_n1_in_ready, link_s0_in_ready, link_s1_in_ready;
  logic link_e0_in_ready, link_e1_in_ready, link_w0_in_ready, link_w1_in_ready;
  logic link_n0_out_valid, link_n1_out_valid, link_s0_out_valid, link_s1_out_valid;
  logic link_e0_out_valid, link_e1_out_valid, link_w0_out_valid, link_w1_out_valid;
  logic [256:0] link_n0_out_flit, link_n1_out_flit, link_s0_out_flit, link_s1_out_flit;
  logic [256:0] link_e0_out_flit, link_e1_out_flit, link_w0_out_flit, link_w1_out_flit;
  logic link_n0_out_ready, link_n1_out_ready, link_s0_out_ready, link_s1_out_ready;
  logic link_e0_out_ready, link_e1_out_ready, link_w0_out_ready, link_w1_out_ready;
  logic link_n0_done_in_valid, link_n1_done_in_valid, link_s0_done_in_valid;
  logic link_s1_done_in_valid, link_e0_done_in_valid, link_e1_done_in_valid;
  logic link_w0_done_in_valid, link_w1_done_in_valid;
  logic [12:0] link_n0_done_in_report, link_n1_done_in_report, link_s0_done_in_report;
  logic [12:0] link_s1_done_in_report, link_e0_done_in_report, link_e1_done_in_report;
  logic [12:0] link_w0_done_in_report, link_w1_done_in_report;
  logic link_n0_done_in_ready, link_n1_done_in_ready, link_s0_done_in_ready;
  logic link_s1_done_in_ready, link_e0_done_in_ready, link_e1_done_in_ready;
  logic link_w0_done_in_ready, link_w1_done_in_ready;
  logic link_n0_done_out_valid, link_n1_done_out_valid, link_s0_done_out_valid;
  logic link_s1_done_out_valid, link_e0_done_out_valid, link_e1_done_out_valid;
  logic link_w0_done_out_valid, link_w1_done_out_valid;
  logic [12:0] link_n0_done_out_report, link_n1_done_out_report, link_s0_done_out_report;
  logic [12:0] link_s1_done_out_report, link_e0_done_out_report, link_e1_done_out_report;
  logic [12:0] link_w0_done_out_report, link_w1_done_out_report;
  logic link_n0_done_out_ready, link_n1_done_out_ready, link_s0_done_out_ready;
  logic link_s1_done_out_ready, link_e0_done_out_ready, link_e1_done_out_ready;
  logic link_w0_done_out_ready, link_w1_done_out_ready;

  // PE READ PORTS
  logic pe_sw_read_en, pe_se_read_en, pe_nw_read_en, pe_ne_read_en;
  logic [8:0] pe_sw_read_addr, pe_se_read_addr, pe_nw_read_addr, pe_ne_read_addr;
  logic [255:0] pe_sw_read_data, pe_se_read_data, pe_nw_read_data, pe_ne_read_data;
  logic [1:0] pe_sw_bank_ready, pe_se_bank_ready, pe_nw_bank_ready, pe_ne_bank_ready;
  logic [1:0] pe_sw_bank_release, pe_se_bank_release, pe_nw_bank_release, pe_ne_bank_release;

  // AXI4 READ
  logic axi_arvalid;
  logic axi_arready;
  logic [39:0] axi_araddr;
  logic [7:0] axi_arlen;
  logic axi_rvalid;
  logic axi_rready;
  logic [255:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic axi_rlast;

  // APB
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic irq;

  // SCAN
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [35:0] scan_in = '0;
  logic [35:0] scan_out;

  wml_quad dut (.*);

  // NEIGHBOR QUADS
`define WML_TB_NEIGHBOR(edge_name, index) \
  wml_tb_neighbor #(.LINK(index)) u_neighbor_``edge_name ( \
    .clk(clk), \
    .rst_n(rst_n), \
    .in_valid(link_``edge_name``_in_valid), \
    .in_flit(link_``edge_name``_in_flit), \
    .in_ready(link_``edge_name``_in_ready), \
    .out_valid(link_``edge_name``_out_valid), \
    .out_flit(link_``edge_name``_out_flit), \
    .out_ready(link_``edge_name``_out_ready), \
    .done_in_valid(link_``edge_name``_done_in_valid), \
    .done_in_report(link_``edge_name``_done_in_report), \
    .done_in_ready(link_``edge_name``_done_in_ready), \
    .done_out_valid(link_``edge_name``_done_out_valid), \
    .done_out_report(link_``edge_name``_done_out_report), \
    .done_out_ready(link_``edge_name``_done_out_ready) \
  );

  `WML_TB_NEIGHBOR(n0, LINK_N0)
  `WML_TB_NEIGHBOR(n1, LINK_N1)
  `WML_TB_NEIGHBOR(s0, LINK_S0)
  `WML_TB_NEIGHBOR(s1, LINK_S1)
  `WML_TB_NEIGHBOR(e0, LINK_E0)
  `WML_TB_NEIGHBOR(e1, LINK_E1)
  `WML_TB_NEIGHBOR(w0, LINK_W0)
  `WML_TB_NEIGHBOR(w1, LINK_W1)

  // PE ARRAYS
`define WML_TB_PE(tile_name, index) \
  wml_tb_pe #(.TILE(index)) u_pe_``tile_name ( \
    .clk(clk), \
    .rst_n(rst_n), \
    .read_en(pe_``tile_name``_read_en), \
    .read_addr(pe_``tile_name``_read_addr), \
    .read_data(pe_``tile_name``_read_data), \
    .bank_ready(pe_``tile_name``_bank_ready), \
    .bank_release(pe_``tile_name``_bank_release) \
  );

  `WML_TB_PE(sw, TILE_SW)
  `WML_TB_PE(se, TILE_SE)
  `WML_TB_PE(nw, TILE_NW)
  `WML_TB_PE(ne, TILE_NE)

  // CHIP NOC
  wml_tb_axi u_axi (
    .clk(clk),
    .rst_n(rst_n),
    .arvalid(axi_arvalid),
    .arready(axi_arready),
    .araddr(axi_araddr),
    .arlen(axi_arlen),
    .rvalid(axi_rvalid),
    .rready(axi_rready),
    .rdata(axi_rdata),
    .rresp(axi_rresp),
    .rlast(axi_rlast)
  );

  function automatic void fail(string message);
    scoreboard::fail(message);
  endfunction

  // CLOCK GENERATION
  // Half periods are rounded to the picosecond so that the full period stays exact.
  initial begin
    real low_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    low_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    forever begin
      #(low_ns);
      clk = 1'b1;
      #(period_ns - low_ns);
      clk = 1'b0;
    end
  end

  // The APB clock starts at an odd offset so that its edges wander across the core cycle.
  initial begin
    #(PCLK_OFFSET_NS);
    forever begin
      pclk = 1'b1;
      #(PCLK_PERIOD_NS / 2.0);
      pclk = 1'b0;
      #(PCLK_PERIOD_NS / 2.0);
    end
  end

  string test_name = "";
  longint cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // PORT RULES DURING RESET
  logic [3:0] core_history = '1;          // rst_n at the last four clk edges, newest in bit 0
  logic [1:0] apb_history = '1;           // presetn at the last two pclk edges
  bit reset_applied = 0;
  bit quiet_reported = 0;
  bit rready_reported = 0;
  bit pready_reported = 0;
  bit irq_reported = 0;

  function automatic bit check_core_quiet();
    bit quiet;
    logic [7:0] in_ready;
    logic [7:0] out_valid;
    logic [7:0] done_in_ready;
    logic [7:0] done_out_valid;
    in_ready = {link_w1_in_ready, link_w0_in_ready, link_e1_in_ready, link_e0_in_ready,
                link_s1_in_ready, link_s0_in_ready, link_n1_in_ready, link_n0_in_ready};
    out_valid = {link_w1_out_valid, link_w0_out_valid, link_e1_out_valid, link_e0_out_valid,
                 link_s1_out_valid, link_s0_out_valid, link_n1_out_valid, link_n0_out_valid};
    done_in_ready = {link_w1_done_in_ready, link_w0_done_in_ready, link_e1_done_in_ready,
                     link_e0_done_in_ready, link_s1_done_in_ready, link_s0_done_in_ready,
                     link_n1_done_in_ready, link_n0_done_in_ready};
    done_out_valid = {link_w1_done_out_valid, link_w0_done_out_valid, link_e1_done_out_valid,
                      link_e0_done_out_valid, link_s1_done_out_valid, link_s0_done_out_valid,
                      link_n1_done_out_valid, link_n0_done_out_valid};
    quiet = in_ready == 0 && out_valid == 0 && done_in_ready == 0 && done_out_valid == 0
            && !axi_arvalid && !axi_rready
            && {pe_sw_bank_ready, pe_se_bank_ready, pe_nw_bank_ready, pe_ne_bank_ready} == 0;
    if (in_ready != 0 || out_valid != 0)
      fail($sformatf("link open in core reset: in_ready %b out_valid %b", in_ready, out_valid));
    if (done_in_ready != 0 || done_out_valid != 0)
      fail($sformatf("done link open in core reset: in_ready %b out_valid %b", done_in_ready,
                     done_out_valid));
    if (axi_arvalid || axi_rready)
      fail($sformatf("AXI4 handshake open in core reset: arvalid %b rready %b", axi_arvalid,
                     axi_rready));
    if ({pe_sw_bank_ready, pe_se_bank_ready, pe_nw_bank_ready, pe_ne_bank_ready} != 0)
      fail("pe_bank_ready set in core reset");
    return quiet;
  endfunction

  // Checks start at the second edge after rst_n falls, once registers have had an edge to clear,
  // and cover the two edges of the synchronizer's release. Each reset reports an open port once.
  always @(posedge clk) begin
    if (reset_applied && (!core_history[0] || !core_history[1]) && !quiet_reported)
      quiet_reported = !check_core_quiet();
    if (rst_n && &core_history)
      quiet_reported = 0;
    if (reset_applied && rst_n && &core_history && !axi_rready && !rready_reported) begin
      rready_reported = 1;
      fail("axi_rready low while the core is out of reset");
    end
    core_history <= {core_history[2:0], rst_n};
  end

  // Every ready has risen by the fourth clk edge after rst_n rises, so the fifth edge samples
  // it high before any flit can have filled a buffer.
  int release_edges = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      release_edges <= 0;
    end else begin
      if (release_edges == 4 && reset_applied)
        check_ready_open();
      if (release_edges < 5)
        release_edges <= release_edges + 1;
    end
  end

  function automatic void check_ready_open();
    logic [7:0] in_ready;
    logic [7:0] done_in_ready;
    in_ready = {link_w1_in_ready, link_w0_in_ready, link_e1_in_ready, link_e0_in_ready,
                link_s1_in_ready, link_s0_in_ready, link_n1_in_ready, link_n0_in_ready};
    done_in_ready = {link_w1_done_in_ready, link_w0_done_in_ready, link_e1_done_in_ready,
                     link_e0_done_in_ready, link_s1_done_in_ready, link_s0_done_in_ready,
                     link_n1_done_in_ready, link_n0_done_in_ready};
    if (!(&in_ready) || !(&done_in_ready) || !axi_rready)
      fail($sformatf("ready not up four edges after the core reset: in_ready %b done %b rready %b",
                     in_ready, done_in_ready, axi_rready));
  endfunction

  // In test mode the APB reset skips its synchronizer, so the check ends one edge after the
  // release.
  always @(posedge pclk) begin
    if (reset_applied && (!apb_history[0] || (!apb_history[1] && !test_mode))) begin
      if (apb_pready && !pready_reported) begin
        pready_reported = 1;
        fail("apb_pready high in APB reset or in the two pclk edges after it");
      end
      if (irq && !irq_reported) begin
        irq_reported = 1;
        fail("irq high in APB reset");
      end
    end
    apb_history <= {apb_history[0], presetn};
  end

  // WATCHDOG
  real watchdog_ns = 200000.0;

  initial begin
    #1;
    #(watchdog_ns);
    fail($sformatf("watchdog: run did not finish in %0.0f ns", watchdog_ns));
    scoreboard::report_outstanding();
    $finish;
  end

  // APB MASTER
  // Transfers are carried out by one process and requested through a ticket, which keeps
  // the many call sites small.
  typedef struct packed {
    logic write;
    logic [11:0] address;
    logic [31:0] wdata;
  } apb_request_t;

  typedef struct packed {
    logic [31:0] rdata;
    logic slverr;
    logic aborted;
  } apb_result_t;

  apb_request_t apb_requests [$];
  apb_result_t apb_results [int];
  int apb_tickets = 0;
  int apb_served = 0;

  initial begin : apb_engine
    apb_request_t request;
    apb_result_t result;
    int waited;
    forever begin
      wait (apb_tickets > apb_served);
      request = apb_requests.pop_front();
      result = '0;
      apb_psel <= 1'b1;
      apb_penable <= 1'b0;
      apb_pwrite <= request.write;
      apb_paddr <= request.address;
      apb_pwdata <= request.wdata;
      @(posedge pclk);
      if (!presetn) begin
        result.aborted = 1;
      end else begin
        apb_penable <= 1'b1;
        waited = 0;
        forever begin
          @(posedge pclk);
          if (!presetn) begin
            result.aborted = 1;
            break;
          end
          if (apb_pready) begin
            result.rdata = apb_prdata;
            result.slverr = apb_pslverr;
            break;
          end
          waited++;
          if (waited > 1000) begin
            fail($sformatf("APB transfer at %h never completed", request.address));
            result.aborted = 1;
            break;
          end
        end
      end
      apb_psel <= 1'b0;
      apb_penable <= 1'b0;
      apb_results[apb_served] = result;
      apb_served++;
    end
  end

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit slverr, output bit aborted);
    int ticket;
    ticket = apb_tickets;
    apb_requests.push_back('{write: write, address: address, wdata: wdata});
    apb_tickets++;
    wait (apb_served > ticket);
    rdata = apb_results[ticket].rdata;
    slverr = apb_results[ticket].slverr;
    aborted = apb_results[ticket].aborted;
    apb_results.delete(ticket);
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    bit slverr;
    bit aborted;
    apb_access(1, address, data, rdata, slverr, aborted);
    if (slverr || aborted)
      fail($sformatf("APB write of %h to %h: pslverr %0d, aborted %0d", data, address, slverr,
                     aborted));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    bit slverr;
    bit aborted;
    apb_access(0, address, 0, data, slverr, aborted);
    if (slverr || aborted)
      fail($sformatf("APB read of %h: pslverr %0d, aborted %0d", address, slverr, aborted));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    apb_read(address, data);
    if (data !== expected)
      fail($sformatf("register %h reads %h, expected %h", address, data, expected));
  endtask

  task automatic expect_slverr(input bit write, input logic [11:0] address, input string why);
    string kind;
    logic [31:0] data;
    bit slverr;
    bit aborted;
    kind = write ? "write" : "read";
    apb_access(write, address, 32'hFFFF_FFFF, data, slverr, aborted);
    if (!slverr || aborted)
      fail($sformatf("%s to %h completed without pslverr (%s)", kind, address, why));
  endtask

  task automatic pclk_cycles(input int count);
    repeat (count) @(posedge pclk);
  endtask

  // DESCRIPTORS
  typedef struct {
    logic [27:0] address;                 // source address bits 32 to 5
    int flits;
    int bank;
    int offset;
    bit complete;
    int dest_x;
    int dest_y;
    int log2_width;
    int log2_height;
    bit external_error;
  } descriptor_t;

  // A done report that the bench sends into a tile, or a delivery whose report starts there
  typedef struct {
    bit delivery;
    int link;                             // outer link that it comes in on
    logic [12:0] report;
    packet_t packet;
  } report_source_t;

  logic [6:0] addr_base = '0;             // last value written to ADDR_BASE
  logic [27:0] desc_lo_written = '0;
  logic [27:0] desc_hi_written = '0;
  bit irq_enabled = 0;
  int accepted = 0;                       // pushes stored since the core reset
  bit expected_error [$];                 // error of each stored descriptor
  int core_epoch = 0;
  int neighbor_tag = 0;
  logic [31:0] push_data = '0;            // written with each PUSH, which ignores it

  function automatic descriptor_t descriptor(logic [27:0] address, int flits, int bank, int offset,
                                             int dest_x, int dest_y, int log2_width = 0,
                                             int log2_height = 0, bit complete = 1);
    descriptor_t d;
    d.address = address;
    d.flits = flits;
    d.bank = bank;
    d.offset = offset;
    d.complete = complete;
    d.dest_x = dest_x;
    d.dest_y = dest_y;
    d.log2_width = log2_width;
    d.log2_height = log2_height;
    d.external_error = 0;
    return d;
  endfunction

  function automatic logic [27:0] descriptor_high(descriptor_t d);
    return {2'(d.log2_height), 2'(d.log2_width), 3'(d.dest_y), 3'(d.dest_x), d.complete,
            8'(d.offset), 1'(d.bank), 8'(d.flits - 1)};
  endfunction

  function automatic packet_t descriptor_packet(descriptor_t d, int tag);
    packet_t p;
    p = '0;
    p.id = 16'(next_id);
    next_id++;
    p.head = scoreboard::make_head(d.dest_x, d.dest_y, (1 << d.log2_width) - 1,
                                   (1 << d.log2_height) - 1, d.flits, d.bank, d.offset,
                                   d.complete, 2 * quad_x, 2 * quad_y, tag);
    p.data_flits = 9'(d.flits);
    p.from_memory = 1;
    p.address = {addr_base, 33'd0} + {7'd0, d.address, 5'd0};
    p.error_first = error_first;
    p.error_last = error_last;
    p.external_error = d.external_error;
    return p;
  endfunction

  // Plans the packet before the PUSH transfer, because the packet can leave the quad before
  // the transfer completes, and takes the plan back when the push is refused.
  task automatic push_descriptor(input descriptor_t d, input int expect_result, output bit stored,
                                 input bit write_registers = 1);
    packet_t p;
    logic [31:0] rdata;
    bit slverr;
    bit aborted;
    int epoch;
    if (write_registers) begin
      apb_write(REG_DESC_LO, 32'(d.address));
      apb_write(REG_DESC_HI, 32'(descriptor_high(d)));
      desc_lo_written = d.address;
      desc_hi_written = descriptor_high(d);
    end
    p = descriptor_packet(d, accepted % QUEUE_DEPTH);
    scoreboard::plan_packet(p);
    fetch_expected.push_back('{id: p.id, address: p.address, beats: 9'(d.flits)});
    epoch = core_epoch;
    apb_access(1, REG_PUSH, push_data, rdata, slverr, aborted);
    stored = !slverr && !aborted;
    if (epoch != core_epoch) begin
      if (stored)
        fail("PUSH in flight when the core reset started completed without pslverr");
      stored = 0;
      return;
    end
    if (!stored)
      scoreboard::withdraw_packet(p.id, int'(p.data_flits));
    else begin
      accepted++;
      expected_error.push_back(d.external_error);
    end
    if (expect_result == ACCEPT && !stored)
      fail($sformatf("push of packet %0d (offset %0d, %0d flits) refused: pslverr %0d aborted %0d",
                     p.id, d.offset, d.flits, slverr, aborted));
    if (expect_result == REFUSE && stored)
      fail($sformatf("push of packet %0d (offset %0d, %0d flits) stored, expected a refusal",
                     p.id, d.offset, d.flits));
  endtask

  typedef struct {
    descriptor_t descriptor;
    int expect_result;
    bit write_registers;
  } push_request_t;

  push_request_t push_requests [$];
  bit push_results [int];
  int push_tickets = 0;
  int push_served = 0;

  initial begin : push_engine
    push_request_t request;
    bit stored;
    forever begin
      wait (push_tickets > push_served);
      request = push_requests.pop_front();
      push_descriptor(request.descriptor, request.expect_result, stored, request.write_registers);
      push_results[push_served] = stored;
      push_served++;
    end
  end

  task automatic push_checked(input descriptor_t d, input int expect_result, output bit stored,
                              input bit write_registers = 1);
    int ticket;
    ticket = push_tickets;
    push_requests.push_back('{descriptor: d, expect_result: expect_result,
                              write_registers: write_registers});
    push_tickets++;
    wait (push_served > ticket);
    stored = push_results[ticket];
    push_results.delete(ticket);
  endtask

  task automatic push(input descriptor_t d);
    bit stored;
    push_checked(d, ACCEPT, stored);
  endtask

  task automatic push_refused(input descriptor_t d);
    bit stored;
    push_checked(d, REFUSE, stored);
  endtask

  task automatic set_addr_base(input logic [6:0] base);
    apb_write(REG_ADDR_BASE, 32'(base));
    addr_base = base;
  endtask

  // Neighbor packets carry data made from their number, so they need no memory behind them.
  function automatic packet_t neighbor_packet(int source_qx, int source_qy, int dest_x, int dest_y,
                                              int log2_width, int log2_height, int flits, int bank,
                                              int offset, bit complete = 1, int sent_flits = -1);
    packet_t p;
    p = '0;
    p.id = 16'(next_id);
    next_id++;
    p.head = scoreboard::make_head(dest_x, dest_y, (1 << log2_width) - 1, (1 << log2_height) - 1,
                                   flits, bank, offset, complete, 2 * source_qx, 2 * source_qy,
                                   neighbor_tag % 64);
    neighbor_tag++;
    p.data_flits = 9'((sent_flits < 0) ? flits : sent_flits);
    p.from_memory = 0;
    scoreboard::plan_packet(p);
    return p;
  endfunction

  // A packet offered on an outer link is planned from the tile that it enters, so its head
  // may be one that no legal source sends on that link.
  function automatic packet_t entry_packet(int link, int src_x, int src_y, int dest_x, int dest_y,
                                           int log2_width, int log2_height, int flits, int bank,
                                           int offset, int sent_flits = -1, bit offer = 1,
                                           bit multicast = 0);
    packet_t p;
    p = '0;
    p.id = 16'(next_id);
    next_id++;
    p.head = scoreboard::make_head(dest_x, dest_y, (1 << log2_width) - 1, (1 << log2_height) - 1,
                                   flits, bank, offset, 1, src_x, src_y, neighbor_tag % 64);
    neighbor_tag++;

    // Routers arbitrate by the multicast bit as received, so it may be set on a head that
    // names one tile.
    p.head[12] |= multicast;
    p.data_flits = 9'((sent_flits < 0) ? flits : sent_flits);
    p.from_memory = 0;
    scoreboard::plan_entry(p, link, offer);
    return p;
  endfunction

  function automatic int unsigned draw(inout int unsigned state);
    state = scoreboard::next_random(state);
    return state;
  endfunction

  // STATUS AND COMPLETION
  function automatic void check_status(logic [31:0] status);
    int occupancy;
    occupancy = int'(status[6:0]);
    if (status[31:9] != 0)
      fail($sformatf("STATUS %h has reserved or unused bits set", status));
    if (occupancy > QUEUE_DEPTH)
      fail($sformatf("STATUS occupancy %0d over the queue depth", occupancy));
    if (status[8] != (occupancy == 0) || status[7] != (occupancy == QUEUE_DEPTH))
      fail($sformatf("STATUS %h: idle and full disagree with occupancy %0d", status, occupancy));
  endfunction

  function automatic void check_completion(logic [31:0] completion);
    int count;
    count = int'(completion[15:0]);
    if (completion[31:23] != 0)
      fail($sformatf("COMPLETION %h has unused bits set", completion));
    if (count > accepted)
      fail($sformatf("COMPLETION counts %0d retired of %0d stored", count, accepted));
    else if (count > 0) begin
      if (int'(completion[21:16]) != (count - 1) % QUEUE_DEPTH)
        fail($sformatf("COMPLETION tag %0d after %0d retirements", completion[21:16], count));
      if (completion[22] != expected_error[count - 1])
        fail($sformatf("COMPLETION error %0d for descriptor %0d, expected %0d", completion[22],
                       count - 1, expected_error[count - 1]));
    end
  endfunction

  task automatic read_status(output logic [31:0] status);
    apb_read(REG_STATUS, status);
    check_status(status);
  endtask

  task automatic expect_occupancy(input int occupancy);
    logic [31:0] status;
    read_status(status);
    if (int'(status[6:0]) != occupancy)
      fail($sformatf("STATUS occupancy %0d, expected %0d", status[6:0], occupancy));
  endtask

  // A copy whose head has been seen leaves the scoreboard's queues before its tail, so the
  // wait also covers packets still in flight.
  task automatic wait_drained(input int limit_cycles, input string what);
    int waited;
    waited = 0;
    while ((scoreboard::outstanding() > 0 || scoreboard::flights_open() > 0)
           && waited < limit_cycles) begin
      @(posedge clk);
      waited++;
    end
    if (scoreboard::outstanding() > 0) begin
      fail($sformatf("%s: traffic still outstanding after %0d cycles", what, limit_cycles));
      scoreboard::report_outstanding();
    end
  endtask

  // Retirement is seen only through COMPLETION, which lags the core by a few pclk cycles.
  task automatic wait_retired(input string what);
    logic [31:0] completion;
    int polls;
    polls = 0;
    forever begin
      apb_read(REG_COMPLETION, completion);
      check_completion(completion);
      if (int'(completion[15:0]) == accepted % 65536)
        break;
      polls++;
      if (polls > 100) begin
        fail($sformatf("%s: %0d of %0d descriptors retired", what, completion[15:0], accepted));
        break;
      end
      pclk_cycles(4);
    end
    pclk_cycles(10);
    expect_occupancy(0);
  endtask

  task automatic drain(input string what, input int limit_cycles = 40000);
    wait_drained(limit_cycles, what);
    wait_retired(what);
  endtask

  task automatic check_interrupt(input bit pending);
    pclk_cycles(12);
    expect_register(REG_IRQ_STATUS, 32'(pending));
    if (irq != (pending && irq_enabled))
      fail($sformatf("irq %0d with IRQ_STATUS %0d and IRQ_ENABLE %0d", irq, pending, irq_enabled));
  endtask

  // RESETS
  task automatic core_reset_start();
    rst_n = 1'b0;
    core_epoch++;
    scoreboard::clear_all();
    accepted = 0;
    expected_error.delete();
  endtask

  task automatic core_reset_end();
    @(posedge clk);
    #(period_ns / 3.0);
    rst_n = 1'b1;
  endtask

  task automatic apb_reset_start();
    presetn = 1'b0;
    desc_lo_written = '0;
    desc_hi_written = '0;
    addr_base = '0;
    irq_enabled = 0;
  endtask

  task automatic apb_reset_end();
    @(posedge pclk);
    #(PCLK_PERIOD_NS * 0.37);
    presetn = 1'b1;
  endtask

  task automatic power_up();
    quad_x = 2'(wml_tb_pkg::quad_x);
    quad_y = 2'(wml_tb_pkg::quad_y);
    #1;
    core_reset_start();
    apb_reset_start();

    // Port rules are judged once the first reset has had a few edges to act on every register.
    repeat (4) @(posedge clk);
    reset_applied = 1;
    #40;
    apb_reset_end();
    core_reset_end();
    repeat (4) @(posedge clk);
  endtask

  task automatic finish_run();
    $display("%0s: %0d beats, %0d rows checked, packets %0d in %0d out, reports %0d in %0d out",
             test_name, beats_served, rows_checked, packets_sent, packets_seen, reports_sent,
             reports_seen);
    if (scoreboard::outstanding() > 0) begin
      fail("traffic outstanding at the end of the run");
      scoreboard::report_outstanding();
    end
    if (rule_waiver != "")
      fail($sformatf("deadlock rule waived to the end of the run (%0s)", rule_waiver));
    if (waived_pairs > 0)
      $display("deadlock rule: %0d packet pairs broke it in directed allocator tests",
               waived_pairs);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d checks failed, first: %s", errors, first_error);
    $finish;
  endtask

  // RUN: UNICAST
  // The root sends to each tile of the quad and to tiles of every other direction.
  task automatic run_unicast();
    int targets [$];
    int x;
    int y;
    wml_tb_pkg::quad_x = 1;
    wml_tb_pkg::quad_y = 1;
    sink_stall_percent = 20;
    source_gap_percent = 10;
    done_stall_percent = 10;
    done_gap_percent = 10;
    axi_latency = 3;
    axi_latency_spread = 10;
    axi_arready_stall_percent = 20;
    axi_rgap_percent = 10;
    pe_hold_cycles[TILE_NW] = 40;
    power_up();
    apb_write(REG_IRQ_ENABLE, 1);
    irq_enabled = 1;

    // own tiles, short to full bank
    push(descriptor(28'h0000100, 1, 0, 0, 2, 2));
    push(descriptor(28'h0000200, 2, 1, 254, 3, 2));
    push(descriptor(28'h0000300, 17, 0, 100, 2, 3));
    push(descriptor(28'h0000400, 64, 1, 192, 3, 3));
    push(descriptor(28'h0000800, 256, 1, 0, 2, 2));
    push(descriptor(28'h0000C00, 33, 0, 7, 3, 2));

    // tiles of other quads in every direction
    targets = '{0, 2, 7, 2, 2, 7, 2, 0, 3, 7, 3, 0, 7, 3, 0, 3, 5, 6, 0, 0, 7, 7, 1, 5, 6, 1, 1, 2,
                4, 3, 2, 4, 3, 1};
    for (int i = 0; i < targets.size(); i += 2) begin
      x = targets[i];
      y = targets[i + 1];
      push(descriptor(28'h0010000 + 28'(i * 64), 1 + (i * 7) % 40, i % 2, (i * 5) % 200, x, y));
    end

    // a second round on own tiles behind the outbound traffic
    for (int t = 0; t < 4; t++)
      push(descriptor(28'h0020000 + 28'(t * 16), 5 + t, 0, 20 * t, 2 + t % 2, 2 + t / 2));

    drain("unicast");
    check_interrupt(1);
    apb_write(REG_IRQ_STATUS, 1);
    check_interrupt(0);
  endtask

  // RUN: MULTICAST
  // Every submesh shape, once near the root and once elsewhere, with random dest bits under
  // the masks, which the head must clear.
  task automatic run_multicast();
    int width;
    int height;
    int x;
    int y;
    int bank;
    int unsigned state;
    state = 32'h1234567 ^ 32'(seed);
    wml_tb_pkg::quad_x = 1;
    wml_tb_pkg::quad_y = 2;
    sink_stall_percent = 30;
    done_stall_percent = 20;
    done_gap_percent = 20;
    axi_latency = 6;
    axi_latency_spread = 6;
    axi_arready_stall_percent = 10;
    power_up();
    bank = 0;
    for (int log2_width = 0; log2_width < 4; log2_width++) begin
      for (int log2_height = 0; log2_height < 4; log2_height++) begin
        width = 1 << log2_width;
        height = 1 << log2_height;

        // near the root
        x = 2 * wml_tb_pkg::quad_x + int'(draw(state) % 32'(width));
        y = 2 * wml_tb_pkg::quad_y + int'(draw(state) % 32'(height));
        push(descriptor(28'h0100000 + 28'(log2_width * 4096 + log2_height * 1024), 4 + width * 3,
                        bank, 16 * log2_height, x % 8, y % 8, log2_width, log2_height));
        bank ^= 1;

        // elsewhere
        x = int'(draw(state) % 8);
        y = int'(draw(state) % 8);
        push(descriptor(28'h0200000 + 28'(log2_width * 4096 + log2_height * 1024), 9 + height * 2,
                        bank, 100, x, y, log2_width, log2_height));
        bank ^= 1;
      end
    end

    // own quad and its halves
    push(descriptor(28'h0300000, 40, 0, 0, 2, 4, 1, 1));
    push(descriptor(28'h0300100, 12, 1, 50, 3, 5, 1, 0));
    push(descriptor(28'h0300200, 12, 0, 60, 2, 5, 0, 1));
    push(descriptor(28'h0300300, 12, 1, 70, 3, 4, 0, 1));
    drain("multicast");

    // Short broadcasts send 64 reports each through the root's one done output, while
    // reports of other quads cross the quad on the done links. A broadcast covers the whole
    // mesh, so no packet of another quad may be in flight beside it, and the crossing
    // reports come from loads that ended earlier.
    done_stall_percent = 40;
    done_gap_percent = 0;
    for (int i = 0; i < 8; i++) begin
      push(descriptor(28'h0310000 + 28'(i * 64), 4 + i, i % 2, 8 * i, 0, 0, 3, 3));
      void'(scoreboard::plan_transit_report(7, 5, 0, 4, (8 + i) % 64, 0));
      void'(scoreboard::plan_transit_report(3, 7, 2, 0, (16 + i) % 64, 0));
    end
    drain("broadcast");
  endtask

  // RUN: MIXED
  // Neighbor unicasts into and across the quad beside root unicasts, root multicasts in its
  // own quad, then neighbor multicasts one source at a time. Traffic that runs together keeps
  // to the deadlock rule: a multicast shares the mesh only with packets of its own quad or
  // with packets whose route rectangles miss its own.
  task automatic run_mixed();
    packet_t p;
    int source_qx;
    int source_qy;
    int x;
    int y;
    int unsigned state;
    wml_tb_pkg::quad_x = 2;
    wml_tb_pkg::quad_y = 1;
    sink_stall_percent = 15;
    source_gap_percent = 20;
    done_stall_percent = 15;
    done_gap_percent = 15;
    axi_latency = 5;
    axi_latency_spread = 8;
    axi_arready_stall_percent = 10;
    axi_rgap_percent = 5;
    pe_hold_cycles[TILE_SE] = 25;
    state = 32'h51ED270B ^ 32'(seed);
    power_up();

    // neighbor unicasts, one source per tile and bank 1
    for (int i = 0; i < 4; i++) begin
      p = neighbor_packet(0, 1, 4, 2, 0, 0, 8 + i, 1, 10 * i);
      p = neighbor_packet(2, 3, 5, 2, 0, 0, 3 + i, 1, 30 * i);
      p = neighbor_packet(3, 1, 4, 3, 0, 0, 20, 1, 20 * i);
      p = neighbor_packet(2, 0, 5, 3, 0, 0, 1 + 5 * i, 1, 40 * i);
    end

    // neighbor unicasts across the quad
    for (int i = 0; i < 3; i++) begin
      p = neighbor_packet(0, 1, 7, 3, 0, 0, 12, 0, 0);
      p = neighbor_packet(2, 0, 4, 7, 0, 0, 6, 0, 0);
      p = neighbor_packet(0, 0, 5, 6, 0, 0, 9, 0, 0);
      p = neighbor_packet(3, 3, 4, 0, 0, 0, 15, 0, 0);
      p = neighbor_packet(3, 1, 1, 2, 0, 0, 10, 0, 0);
      p = neighbor_packet(2, 3, 5, 0, 0, 0, 7, 0, 0);
    end

    // root unicasts to its own tiles on bank 0 and outside
    for (int i = 0; i < 6; i++) begin
      push(descriptor(28'h0400000 + 28'(i * 256), 24 + 8 * i, 0, 0, 4 + i % 2, 2 + (i / 2) % 2));
      push(descriptor(28'h0410000 + 28'(i * 256), 6, 1, 0, (i * 3) % 8, (i * 5 + 1) % 8));
    end
    drain("mixed unicast phase");

    // root multicasts in its own quad beside its unicasts outside
    for (int i = 0; i < 4; i++) begin
      push(descriptor(28'h0400800 + 28'(i * 256), 24 + 8 * i, 0, 0, 4, 2, 1, 1));
      push(descriptor(28'h0410800 + 28'(i * 256), 6, 1, 0, (i * 3 + 2) % 8, (i * 5 + 4) % 8));
    end
    push(descriptor(28'h0420000, 16, 0, 100, 5, 2, 0, 1));
    push(descriptor(28'h0420100, 16, 0, 120, 4, 3, 1, 0));
    drain("root multicast phase");

    // neighbor multicasts, each beside a unicast of its own source, drained before the next
    p = neighbor_packet(0, 1, 0, 2, 3, 1, 40, 1, 0);
    p = neighbor_packet(0, 1, 7, 3, 0, 0, 10, 0, 0);
    drain("multicast from the west");
    p = neighbor_packet(2, 3, 4, 0, 1, 3, 33, 1, 64);
    p = neighbor_packet(2, 3, 5, 0, 0, 0, 10, 0, 0);
    drain("multicast from the north");

    // A column multicast from the south-east misses the root's tile, so root unicasts to the
    // west run beside it.
    p = neighbor_packet(3, 0, 5, 0, 0, 2, 50, 1, 128);
    p = neighbor_packet(3, 0, 5, 3, 0, 0, 11, 0, 0);
    push(descriptor(28'h0450000, 30, 0, 80, 0, 5));
    push(descriptor(28'h0450100, 12, 0, 200, 4, 3));
    drain("multicast from the south");

    // column multicasts from north and south at once, their route rectangles disjoint
    for (int i = 0; i < 3; i++) begin
      p = neighbor_packet(2, 3, 4, 0, 0, 3, 30, 1, 40 * i);
      p = neighbor_packet(3, 0, 5, 0, 0, 3, 25, 1, 40 * i + 10);
    end
    drain("disjoint column multicasts");

    // random unicasts across the quad under heavy backpressure
    sink_stall_percent = 40;
    source_gap_percent = 30;
    done_stall_percent = 30;
    for (int i = 0; i < 60; i++) begin
      do begin
        source_qx = int'(draw(state) % 4);
        source_qy = int'(draw(state) % 4);
        x = int'(draw(state) % 8);
        y = int'(draw(state) % 8);
      end while ((source_qx == 2 && source_qy == 1) || scoreboard::in_quad(x, y)
                 || scoreboard::entries(scoreboard::make_head(x, y, 0, 0, 1, 0, 0, 1, 2 * source_qx,
                                                  2 * source_qy, 0)) == 0);
      p = neighbor_packet(source_qx, source_qy, x, y, 0, 0,
                          1 + int'(draw(state) % 24), 0, 0);
      if (i % 3 == 0)
        push(descriptor(28'h0470000 + 28'(i * 16), 1 + i % 13, 0, (i * 7) % 128,
                        4 + (i / 3) % 2, 2 + (i / 6) % 2));
      if (i % 5 == 0)
        p = neighbor_packet(0, 1, 4, 2, 0, 0, 4, 1, i);
    end
    drain("random crossing traffic");
  endtask

  // RUN: CROSSING
  // Two unicast streams cross the root, west to east and south to north, while the root
  // multicasts to its quad and so needs both of their outputs.
  task automatic run_crossing();
    packet_t p;
    int multicast_id;
    longint baseline;
    longint latency;
    longint taken;
    longint wait_cycles;
    longint worst;
    int stagger [3] = '{1, 9, 20};
    int others [$];
    localparam int STREAM_PACKETS = 40;
    localparam int STREAM_FLITS = 32;
    localparam int MULTICAST_FLITS = 64;
    wml_tb_pkg::quad_x = 1;
    wml_tb_pkg::quad_y = 1;
    axi_latency = 4;
    power_up();

    // no contention
    multicast_id = next_id;
    push(descriptor(28'h0500000, MULTICAST_FLITS, 0, 0, 2, 2, 1, 1));
    drain("crossing baseline");
    baseline = packet_ready_cycle[multicast_id] - fetch_start_cycle[multicast_id];

    // The last beat reaches the farthest tile within the latency limit of 11 cycles from its
    // staging read, plus one cycle into staging, one to its read and one for pe_bank_ready.
    latency = packet_ready_cycle[multicast_id] - fetch_end_cycle[multicast_id];
    $display("FIGURE last_beat_to_bank_ready_cycles %0d", latency);
    if (latency > 14)
      fail($sformatf("last beat took %0d cycles to the farthest tile", latency));
    worst = 0;

    // The streams come from other quads and cross the multicast's tree, which the deadlock
    // rule forbids. Reservations only ever act on such traffic, so the allocator is tested
    // outside the rule here, with one multicast at a time.
    rule_waiver = "crossing streams";
    for (int trial = 0; trial < 3; trial++) begin
      for (int i = 0; i < STREAM_PACKETS; i++)
        p = neighbor_packet(0, 1, 7, 2, 0, 0, STREAM_FLITS, 0, 0);
      repeat (stagger[trial]) @(posedge clk);
      for (int i = 0; i < STREAM_PACKETS; i++)
        p = neighbor_packet(1, 0, 2, 7, 0, 0, STREAM_FLITS, 0, 0);
      repeat (100) @(posedge clk);
      multicast_id = next_id;
      push(descriptor(28'h0510000 + 28'(trial * 256), MULTICAST_FLITS, (trial + 1) % 2, 0, 2, 2, 1,
                      1));
      drain("crossing trial");
      taken = packet_ready_cycle[multicast_id] - fetch_start_cycle[multicast_id];
      wait_cycles = taken - baseline;
      $display("crossing trial %0d: multicast took %0d cycles against %0d alone", trial, taken,
               baseline);
      if (wait_cycles > worst)
        worst = wait_cycles;
    end
    rule_waiver = "";
    $display("FIGURE multicast_wait_cycles %0d", worst);

    // A reserved multicast waits at most for the two stream packets that hold its outputs.
    if (worst > 2 * (STREAM_FLITS + 1) + 16)
      fail($sformatf("multicast waited %0d cycles behind crossing unicast streams", worst));

    // Pick order at every tile, held from each side in turn, with every other side waiting,
    // then with each one of them and with each pair. The root's local input takes part with
    // descriptors.
    for (int tile = 0; tile < TILES; tile++) begin
      for (int hold = (tile == TILE_SW) ? PORT_LOCAL : PORT_NORTH; hold <= PORT_WEST; hold++) begin
        others.delete();
        for (int side = (tile == TILE_SW) ? PORT_LOCAL : PORT_NORTH; side <= PORT_WEST; side++)
          if (side != hold)
            others.push_back(side);
        pick_order(tile, hold, others);
        foreach (others[i])
          pick_order(tile, hold, '{others[i]});
        foreach (others[i])
          for (int j = i + 1; j < others.size(); j++)
            pick_order(tile, hold, '{others[i], others[j]});
      end
    end

    // A multicast head that waits alone takes the reservation, so it goes first although the
    // search would reach another head before it. When its grant frees the reservation, the
    // lowest-numbered waiting multicast head takes it next.
    rule_waiver = "reservation order";
    for (int tile = 0; tile < TILES; tile++) begin
      bank_order(tile, '{PORT_WEST, PORT_EAST, PORT_NORTH, PORT_SOUTH}, '{0, 1, 1, 1},
                 '{0, 1, 2, 2}, "reservation");
      bank_order(tile, '{PORT_SOUTH, PORT_EAST, PORT_NORTH, PORT_WEST}, '{0, 1, 1, 1},
                 '{0, 1, 2, 2}, "reservation");
      bank_order(tile, '{PORT_EAST, PORT_SOUTH, PORT_NORTH, PORT_WEST}, '{0, 1, 1, 1},
                 '{0, 1, 2, 2}, "reservation");
      bank_order(tile, '{PORT_NORTH, PORT_SOUTH, PORT_EAST, PORT_WEST}, '{0, 1, 1, 1},
                 '{0, 1, 2, 2}, "reservation");
      bank_order(tile, '{PORT_EAST, PORT_WEST, PORT_SOUTH}, '{0, 1, 0}, '{0, 1, 2},
                 "reservation");
    end
    bank_order(TILE_SW, '{PORT_SOUTH, PORT_EAST, PORT_LOCAL, PORT_WEST}, '{0, 1, 1, 1},
               '{0, 1, 2, 2}, "reservation");
    bank_order(TILE_SW, '{PORT_NORTH, PORT_LOCAL, PORT_EAST}, '{0, 1, 0}, '{0, 1, 2},
               "reservation");

    // A unicast head against the root's reserving multicast, on the output that holds the
    // multicast back and on its free one
    rule_waiver = "unicast against a reserving multicast";
    root_priority(1);
    root_priority(0);
    rule_waiver = "";
  endtask

  // The root multicasts to two tiles and one of its outputs is locked by a long packet from a
  // neighbor, so the multicast takes the reservation of both. A unicast head from a neighbor
  // then needs one of them: the locked output, where it becomes a candidate in the same cycle
  // as the multicast when the lock frees, or the free one. The long packet's source pauses
  // inside the packet, so its lock lasts until the source is let go. Revision A0 grants the
  // reserving multicast first, so the root's bank 0 takes the multicast before the unicast.
  task automatic root_priority(input bit on_lock);
    packet_t long_packet;
    packet_t unicast;
    int long_link;
    int unicast_link;
    int multicast_id;
    int src_x;
    int src_y;
    int x;
    int y;
    logic [27:0] address;
    logic [31:0] first_word;
    logic [31:0] unicast_word;
    logic [31:0] multicast_word;
    logic [255:0] row;
    string output_name;
    x = 2 * wml_tb_pkg::quad_x;
    y = 2 * wml_tb_pkg::quad_y;
    long_link = on_lock ? LINK_W1 : LINK_S0;
    unicast_link = on_lock ? LINK_S0 : LINK_W1;
    address = 28'h0540000 + 28'(on_lock * 64);
    output_name = on_lock ? "locked" : "free";

    // Both packets start at row 0 of the root's bank 0, so the first read of that bank shows
    // which one the bank took first.
    first_word = '0;
    fork
      begin
        @(posedge clk iff (pe_sw_read_en && !pe_sw_read_addr[8]));
        repeat (3) @(posedge clk);
        first_word = pe_sw_read_data[31:0];
      end
    join_none

    // long packet into the root's local output, or across it to the north
    beyond_side(TILE_SW, on_lock ? PORT_WEST : PORT_SOUTH, src_x, src_y);
    long_packet = entry_packet(long_link, src_x, src_y, x, on_lock ? y : 7, 0, 0, 256, 1, 0);
    repeat (12) @(posedge clk);
    source_hold[long_link] = 1;

    // multicast to the root and its east or north neighbor
    multicast_id = next_id;
    push(descriptor(address, 16, 0, 0, x, y, int'(on_lock), int'(!on_lock)));
    beyond_side(TILE_SW, on_lock ? PORT_SOUTH : PORT_WEST, src_x, src_y);
    unicast = entry_packet(unicast_link, src_x, src_y, x, y, 0, 0, 12, 0, 0, -1, 0);
    while (fetch_end_cycle[multicast_id % MAX_PACKETS] < 0)
      @(posedge clk);
    repeat (30) @(posedge clk);

    // unicast head into the root from a neighbor
    link_in_pending[unicast_link].push_back(unicast);
    repeat (30) @(posedge clk);
    source_hold[long_link] = 0;
    drain($sformatf("unicast against a reserving multicast, %0s output", output_name));

    row = scoreboard::flit_data(unicast, 0);
    unicast_word = row[31:0];
    row = scoreboard::memory_data({addr_base, 33'd0} + {7'd0, address, 5'd0});
    multicast_word = row[31:0];
    $display("root bank 0 first took %0s on the %0s output",
             (first_word == unicast_word) ? "the unicast"
             : (first_word == multicast_word) ? "the multicast" : "neither packet", output_name);
    if (first_word != multicast_word)
      fail($sformatf("root bank 0 first read %h, not the reserving multicast %0d (%0s output)",
                     first_word, multicast_id, output_name));
  endtask

  // Outer link on one side of a tile's row or column, and the tile just beyond it
  function automatic int side_link(int tile, int side);
    case (side)
      PORT_NORTH: return (tile & 1) ? LINK_N1 : LINK_N0;
      PORT_SOUTH: return (tile & 1) ? LINK_S1 : LINK_S0;
      PORT_EAST: return (tile & 2) ? LINK_E0 : LINK_E1;
      default: return (tile & 2) ? LINK_W0 : LINK_W1;
    endcase
  endfunction

  function automatic void beyond_side(int tile, int side, output int x, output int y);
    x = 2 * wml_tb_pkg::quad_x + (tile & 1);
    y = 2 * wml_tb_pkg::quad_y + (tile >> 1);
    case (side)
      PORT_NORTH: y = 2 * wml_tb_pkg::quad_y + 2;
      PORT_SOUTH: y = 2 * wml_tb_pkg::quad_y - 1;
      PORT_EAST: x = 2 * wml_tb_pkg::quad_x + 2;
      default: x = 2 * wml_tb_pkg::quad_x - 1;
    endcase
  endfunction

  function automatic logic [1:0] bank_ready_of(int tile);
    case (tile)
      TILE_SW: return pe_sw_bank_ready;
      TILE_SE: return pe_se_bank_ready;
      TILE_NW: return pe_nw_bank_ready;
      default: return pe_ne_bank_ready;
    endcase
  endfunction

  // Packets for one bank of a tile, listed in the order in which the bank must take them.
  // The PE array keeps the bank after a short first load, so the first packet of the list
  // holds the tile's local output while the others arrive on the given sides in two later
  // waves and wait together. A packet from the local side is a descriptor of the root, kept
  // in the queue until its wave by holding the AXI4 address channel. Descriptors all come in
  // one wave.
  task automatic bank_order(input int tile, input int sides [$], input bit multicast [$],
                            input int waves [$], input string what);
    packet_t plug;
    packet_t planned [$];
    int planned_link [$];
    int planned_wave [$];
    int local_wave;
    int local_id;
    int x;
    int y;
    int src_x;
    int src_y;
    x = 2 * wml_tb_pkg::quad_x + (tile & 1);
    y = 2 * wml_tb_pkg::quad_y + (tile >> 1);

    // the bank of the last load goes back before it is kept again
    while (bank_ready_of(tile)[1])
      @(posedge clk);
    pe_hold[tile][1] = 1;
    beyond_side(tile, PORT_NORTH, src_x, src_y);
    plug = entry_packet(side_link(tile, PORT_NORTH), src_x, src_y, x, y, 0, 0, 2, 1, 0);

    local_wave = -1;
    foreach (sides[k]) begin
      if (sides[k] == PORT_LOCAL) begin
        axi_hold = 1;
        local_wave = waves[k];
        local_id = next_id;
        push(descriptor(28'h0520000 + 28'(next_id * 16), 10 + k, 1, 0, x, y, int'(multicast[k]),
                        0));
      end else begin
        beyond_side(tile, sides[k], src_x, src_y);
        planned.push_back(entry_packet(side_link(tile, sides[k]), src_x, src_y, x, y, 0, 0,
                                       10 + k, 1, 0, -1, 0, multicast[k]));
        planned_link.push_back(side_link(tile, sides[k]));
        planned_wave.push_back(waves[k]);
      end
    end

    while (packet_ready_cycle[plug.id % MAX_PACKETS] < 0)
      @(posedge clk);
    for (int wave = 0; wave < 3; wave++) begin
      if (wave == local_wave) begin
        axi_hold = 0;
        while (fetch_end_cycle[local_id % MAX_PACKETS] < 0)
          @(posedge clk);
      end
      foreach (planned[i])
        if (planned_wave[i] == wave)
          link_in_pending[planned_link[i]].push_back(planned[i]);
      repeat (30) @(posedge clk);
    end
    pe_hold[tile][1] = 0;
    if (local_wave >= 0)
      drain($sformatf("%s at tile %s", what, scoreboard::tile_name(tile)));
    else
      wait_drained(4000, $sformatf("%s at tile %s", what, scoreboard::tile_name(tile)));
  endtask

  // After the holding input the search goes on in compass order, so the waiting heads load
  // the bank in that order. The head behind the holding packet comes last, and it waits at the
  // front of its input with the others, so the holding input is searched last.
  task automatic pick_order(input int tile, input int hold, input int waiting [$]);
    int sides [$];
    bit multicast [$];
    int waves [$];
    sides.push_back(hold);
    waves.push_back(0);
    for (int k = 1; k < 5; k++) begin
      if (((hold + k) % 5) inside {waiting}) begin
        sides.push_back((hold + k) % 5);
        waves.push_back(1);
      end
    end
    sides.push_back(hold);
    waves.push_back(0);
    foreach (sides[k])
      multicast.push_back(0);
    bank_order(tile, sides, multicast, waves, "pick order");
  endtask

  // RUN: BANK HOLD
  // The north-east PE array keeps bank 0, so the next multicast into bank 0 stalls on every
  // branch until the bank is given back.
  task automatic run_bank_hold();
    longint hold_end;
    int stalled_id;
    int behind_id;
    wml_tb_pkg::quad_x = 3;
    wml_tb_pkg::quad_y = 0;
    axi_latency = 4;
    pe_probe[TILE_SE] = 1;
    pe_spurious_release[TILE_NW] = 1;
    power_up();
    pe_hold[TILE_NE][0] = 1;

    push(descriptor(28'h0600000, 32, 0, 0, 6, 0, 1, 1));
    wait_drained(2000, "first load of the held bank");
    stalled_id = next_id;
    push(descriptor(28'h0600100, 48, 0, 32, 6, 0, 1, 1));
    behind_id = next_id;
    push(descriptor(28'h0600200, 16, 1, 0, 6, 0));
    repeat (600) @(posedge clk);
    if (packet_ready_cycle[stalled_id] >= 0 || packet_ready_cycle[behind_id] >= 0)
      fail("a load behind the held bank completed while the bank was held");
    hold_end = cycle;
    pe_hold[TILE_NE][0] = 0;
    drain("bank hold");
    if (packet_ready_cycle[stalled_id] <= hold_end)
      fail("the stalled multicast completed before the held bank was released");
    $display("held bank given back after cycle %0d, stalled load ready at %0d", hold_end,
             packet_ready_cycle[stalled_id]);

    // The staging buffer fills while a multicast waits on a held bank, so beats of later
    // packets land beside unread beats of earlier ones in both halves.
    pe_hold[TILE_SW][1] = 1;
    push(descriptor(28'h0610000, 8, 1, 0, 6, 0, 1, 1));
    wait_drained(2000, "first load of the held root bank");
    stalled_id = next_id;
    push(descriptor(28'h0620000, 256, 1, 0, 6, 0, 1, 1));
    push(descriptor(28'h0621000, 256, 0, 0, 6, 0, 1, 1));
    push(descriptor(28'h0622000, 120, 0, 0, 7, 1));
    repeat (800) @(posedge clk);
    if (packet_ready_cycle[stalled_id] >= 0)
      fail("a load into the held root bank completed while the bank was held");
    pe_hold[TILE_SW][1] = 0;
    drain("staging buffer full behind a held bank");
  endtask

  // RUN: CORE RESET
  // Root multicasts stay in the quad's west column and neighbor packets keep to the columns
  // east of it, so their route rectangles are disjoint.
  task automatic core_traffic(input int round);
    packet_t p;
    for (int i = 0; i < 3; i++) begin
      p = neighbor_packet(3, 1, 3, 2, 0, 0, 10 + i, 1, 16 * i);
      p = neighbor_packet(3, 0, 3, 7, 0, 0, 20, 0, 0);
      p = neighbor_packet(3, 3, 3, 3, 0, 0, 14, 1, 16 * i);
    end
    push(descriptor(28'h0700000 + 28'(round * 4096), 64, 0, 0, 2, 2, 0, 1));
    push(descriptor(28'h0701000 + 28'(round * 4096), 48, 0, 64, 2, 0, 0, 2));
    push(descriptor(28'h0702000 + 28'(round * 4096), 30, 0, 112, 5, 5));
  endtask

  task automatic run_core_reset();
    bit stored;
    bit slverr;
    bit aborted;
    logic [31:0] data;
    packet_t p;
    wml_tb_pkg::quad_x = 1;
    wml_tb_pkg::quad_y = 1;
    sink_stall_percent = 10;
    source_gap_percent = 10;
    axi_latency = 10;
    axi_latency_spread = 10;
    power_up();
    apb_write(REG_IRQ_ENABLE, 1);
    irq_enabled = 1;
    set_addr_base(7'h05);

    // reset in mid-traffic, during a PUSH
    core_traffic(0);
    core_traffic(1);
    fork
      push_checked(descriptor(28'h0710000, 40, 1, 0, 2, 2, 0, 1), REFUSE, stored);
      begin
        @(posedge pclk iff (apb_psel && !apb_penable && apb_paddr == REG_PUSH));
        #1;
        core_reset_start();
      end
    join
    push_checked(descriptor(28'h0720000, 8, 0, 200, 3, 3), REFUSE, stored);
    apb_access(0, REG_STATUS, 0, data, slverr, aborted);
    if (!slverr)
      fail("STATUS read in core reset completed without pslverr");
    apb_access(0, REG_COMPLETION, 0, data, slverr, aborted);
    if (!slverr)
      fail("COMPLETION read in core reset completed without pslverr");
    expect_register(REG_DESC_LO, 32'(desc_lo_written));
    expect_register(REG_ADDR_BASE, 32'h05);
    apb_write(REG_IRQ_STATUS, 1);
    repeat (20) @(posedge clk);

    // traffic offered in the first cycle after the release
    core_reset_end();
    for (int i = 0; i < 2; i++) begin
      p = neighbor_packet(3, 3, 3, 3, 0, 0, 12, 1, 64 + 32 * i);
      p = neighbor_packet(3, 0, 3, 7, 0, 0, 9, 0, 0);
    end
    push_checked(descriptor(28'h0720000, 8, 0, 200, 3, 3), EITHER, stored, 0);
    $display("PUSH in the first pclk cycle after the core reset: %0s",
             stored ? "stored" : "refused");
    expect_register(REG_DESC_HI, 32'(desc_hi_written));
    expect_register(REG_IRQ_ENABLE, 1);
    core_traffic(2);
    drain("after the core reset");

    // reset alone with no traffic
    apb_write(REG_IRQ_STATUS, 1);
    check_interrupt(0);
    core_reset_start();
    repeat (30) @(posedge clk);
    core_reset_end();
    pclk_cycles(12);
    apb_read(REG_COMPLETION, data);
    if (data[15:0] != 0)
      fail($sformatf("COMPLETION counts %0d after the core reset", data[15:0]));
    expect_occupancy(0);
    check_interrupt(0);
    expect_register(REG_DESC_LO, 32'(desc_lo_written));
    expect_register(REG_DESC_HI, 32'(desc_hi_written));
    expect_register(REG_ADDR_BASE, 32'h05);
    push(descriptor(28'h0730000, 16, 0, 0, 2, 2, 1, 1));
    drain("second core reset");
    check_interrupt(1);

    // first pick of every router and first grant of every done output after a reset
    sink_stall_percent = 0;
    source_gap_percent = 0;
    axi_latency_spread = 0;
    for (int tile = 0; tile < TILES; tile++) begin
      pick_after_reset(tile);
      for (int leave = PORT_NORTH; leave <= PORT_WEST; leave++)
        report_after_reset(tile, leave);
    end
  endtask

  // FIRST ARBITRATION AFTER A CORE RESET
  // Each source is timed alone, from the cycle in which it is offered to the cycle in which its
  // report leaves the quad or its bank turns ready. After a core reset two sources are offered
  // so that they reach one arbiter in the same cycle. The first search starts at the local
  // input, so the lower-numbered input goes first, and the other one a cycle later.

  // The reset falls clear of a clock edge, where the port checks would race the design.
  task automatic core_reset_pulse();
    @(negedge clk);
    core_reset_start();
    repeat (4) @(posedge clk);
    core_reset_end();
    repeat (20) @(posedge clk);
  endtask

  task automatic time_report(input report_source_t source, output longint delay);
    longint start;
    @(negedge clk);
    start = cycle;
    offer_report(source);
    wait_drained(2000, "report timed alone");
    delay = report_cycle.exists(source.report) ? report_cycle[source.report] - start : -1;
  endtask

  // The local input against the highest-numbered input of the output
  task automatic report_after_reset(input int tile, input int leave);
    report_source_t sources [2];
    longint delay [2];
    longint offset [2];
    longint start;
    int exit_link;
    int other;
    string what;
    if (leave == PORT_EAST)
      other = PORT_WEST;
    else if (leave == PORT_WEST)
      other = PORT_EAST;
    else
      other = PORT_WEST;
    what = $sformatf("first report after a core reset at tile %s, %s output",
                     scoreboard::tile_name(tile), side_name(leave));
    exit_link = report_exit(tile, leave);
    time_report(plan_report(tile, PORT_LOCAL, leave), delay[0]);
    time_report(plan_report(tile, other, leave), delay[1]);
    core_reset_pulse();

    sources[0] = plan_report(tile, PORT_LOCAL, leave);
    sources[1] = plan_report(tile, other, leave);
    offset[0] = (delay[1] > delay[0]) ? delay[1] - delay[0] : 0;
    offset[1] = (delay[0] > delay[1]) ? delay[0] - delay[1] : 0;
    done_ordered[exit_link] = 1;
    @(negedge clk);
    start = cycle;
    for (longint step = 0; step <= offset[0] || step <= offset[1]; step++) begin
      if (step > 0)
        @(negedge clk);
      for (int i = 0; i < 2; i++)
        if (step == offset[i])
          offer_report(sources[i]);
    end
    wait_drained(2000, what);
    done_ordered[exit_link] = 0;
    if (!report_cycle.exists(sources[0].report) || !report_cycle.exists(sources[1].report))
      fail($sformatf("%s: a report did not leave", what));
    else if (report_cycle[sources[0].report] != start + offset[0] + delay[0]
             || report_cycle[sources[1].report] != start + offset[1] + delay[1] + 1)
      fail($sformatf("%s: reports left in cycles %0d and %0d, expected %0d and %0d", what,
                     report_cycle[sources[0].report] - start,
                     report_cycle[sources[1].report] - start, offset[0] + delay[0],
                     offset[1] + delay[1] + 1));
  endtask

  // A head for bank 0 of the tile from a side, or at the root a descriptor that waits on the
  // AXI4 address channel
  packet_t timed_heads [2];

  task automatic plan_head(input int tile, input int side, input int slot, output int id);
    int src_x;
    int src_y;
    int x;
    int y;
    x = 2 * wml_tb_pkg::quad_x + (tile & 1);
    y = 2 * wml_tb_pkg::quad_y + (tile >> 1);
    id = next_id;
    if (side == PORT_LOCAL) begin
      axi_hold = 1;
      push(descriptor(28'h0740000 + 28'(next_id * 16), 4, 0, 0, x, y));
      while (!axi_arvalid)
        @(posedge clk);
    end else begin
      beyond_side(tile, side, src_x, src_y);
      timed_heads[slot] = entry_packet(side_link(tile, side), src_x, src_y, x, y, 0, 0, 4, 0, 0,
                                       -1, 0);
    end
  endtask

  function automatic void offer_head(int tile, int side, int slot);
    if (side == PORT_LOCAL)
      axi_hold = 0;
    else
      link_in_pending[side_link(tile, side)].push_back(timed_heads[slot]);
  endfunction

  // Two heads for the tile's local output: from the north and the west, or at the root from
  // its own queue and the west
  task automatic pick_after_reset(input int tile);
    int sides [2];
    int ids [2];
    longint delay [2];
    longint offset [2];
    longint start;
    string what;
    sides = '{(tile == TILE_SW) ? PORT_LOCAL : PORT_NORTH, PORT_WEST};
    what = $sformatf("first pick after a core reset at tile %s", scoreboard::tile_name(tile));
    for (int i = 0; i < 2; i++) begin
      plan_head(tile, sides[i], i, ids[i]);
      @(negedge clk);
      start = cycle;
      offer_head(tile, sides[i], i);
      drain("head timed alone");
      delay[i] = packet_ready_cycle[ids[i] % MAX_PACKETS] - start;
    end
    core_reset_pulse();

    for (int i = 0; i < 2; i++)
      plan_head(tile, sides[i], i, ids[i]);
    offset[0] = (delay[1] > delay[0]) ? delay[1] - delay[0] : 0;
    offset[1] = (delay[0] > delay[1]) ? delay[0] - delay[1] : 0;
    @(negedge clk);
    start = cycle;
    for (longint step = 0; step <= offset[0] || step <= offset[1]; step++) begin
      if (step > 0)
        @(negedge clk);
      for (int i = 0; i < 2; i++)
        if (step == offset[i])
          offer_head(tile, sides[i], i);
    end
    drain(what);
    if (packet_ready_cycle[ids[0] % MAX_PACKETS] != start + offset[0] + delay[0])
      fail($sformatf("%s: the %s head's bank turned ready in cycle %0d, expected %0d", what,
                     side_name(sides[0]), packet_ready_cycle[ids[0] % MAX_PACKETS] - start,
                     offset[0] + delay[0]));
  endtask

  // RESETS IN TEST MODE
  // With test_mode set, the two reset synchronizers and the pclk view of the core reset pass
  // rst_n and presetn straight through. Each check below reaches the opposite answer when its
  // path still goes through the synchronizer stages.
  function automatic bit ready_outputs_open();
    logic [7:0] in_ready;
    logic [7:0] done_in_ready;
    in_ready = {link_w1_in_ready, link_w0_in_ready, link_e1_in_ready, link_e0_in_ready,
                link_s1_in_ready, link_s0_in_ready, link_n1_in_ready, link_n0_in_ready};
    done_in_ready = {link_w1_done_in_ready, link_w0_done_in_ready, link_e1_done_in_ready,
                     link_e0_done_in_ready, link_s1_done_in_ready, link_s0_done_in_ready,
                     link_n1_done_in_ready, link_n0_done_in_ready};
    return &in_ready && &done_in_ready && axi_rready;
  endfunction

  task automatic test_mode_resets();
    logic [31:0] data;
    bit slverr;
    bit aborted;
    realtime release_time;
    int completion_edge;
    wml_tb_pkg::quad_x = 1;
    wml_tb_pkg::quad_y = 1;
    power_up();

    // test_mode is static in use, so it changes only while both resets are asserted. The port
    // checks read the resets at clk edges and test_mode at pclk edges, so each changes clear of
    // them.
    @(negedge clk);
    core_reset_start();
    apb_reset_start();
    pclk_cycles(2);
    #1;
    test_mode = 1'b1;
    pclk_cycles(2);
    apb_reset_end();
    core_reset_end();
    pclk_cycles(2);

    // core reset pulse across the end of a setup phase
    // rst_n falls one to two ns before the edge that ends the STATUS read's setup phase and
    // rises about one ns after it. Through the synchronizer the APB side would first see the
    // pulse two edges later, after the read has completed OKAY.
    @(posedge pclk);
    #1;
    fork
      apb_access(0, REG_STATUS, 0, data, slverr, aborted);
      begin
        #(PCLK_PERIOD_NS - 3.0);
        @(negedge clk);
        core_reset_start();
        @(posedge pclk);
        core_reset_end();
      end
    join
    if (!slverr || aborted)
      fail("STATUS read set up across a core reset pulse in test mode completed without pslverr");

    // The next read ends its setup phase at the third edge after rst_n fell, where the
    // synchronized view would still hold the pulse.
    apb_access(0, REG_STATUS, 0, data, slverr, aborted);
    if (slverr || aborted)
      fail("STATUS read after a core reset pulse in test mode completed with pslverr");
    else
      check_status(data);
    repeat (20) @(posedge clk);

    // longer core reset, released clear of both clocks
    @(negedge clk);
    core_reset_start();
    pclk_cycles(3);
    #1;
    core_reset_end();
    fork
      begin
        apb_access(0, REG_STATUS, 0, data, slverr, aborted);
        if (slverr || aborted)
          fail("STATUS read in the first cycle after a core reset in test mode: pslverr");
        else
          check_status(data);
      end
      begin
        repeat (3) @(posedge clk);
        @(negedge clk);
        if (!ready_outputs_open())
          fail("ready outputs still low three clk edges after a core reset in test mode");
      end
    join

    // APB reset pulse, then a read set up in the first cycle after it
    apb_write(REG_DESC_LO, 32'h0ABC_DEF5);
    @(negedge pclk);
    apb_reset_start();
    pclk_cycles(2);
    apb_reset_end();
    release_time = $realtime;
    apb_access(0, REG_DESC_LO, 0, data, slverr, aborted);
    completion_edge = int'($ceil(($realtime - release_time) / PCLK_PERIOD_NS));
    $display("test mode: first read after the APB reset completed at pclk edge %0d",
             completion_edge);
    if (slverr || aborted || data != 0)
      fail($sformatf("DESC_LO read after an APB reset in test mode: %h, pslverr %0d, aborted %0d",
                     data, slverr, aborted));
    if (completion_edge >= 4)
      fail($sformatf("first read after an APB reset in test mode completed at pclk edge %0d",
                     completion_edge));

    // normal mode again, under both resets
    @(negedge clk);
    core_reset_start();
    apb_reset_start();
    pclk_cycles(2);
    #1;
    test_mode = 1'b0;
    pclk_cycles(2);
    apb_reset_end();
    core_reset_end();
    pclk_cycles(4);
    read_status(data);
    expect_register(REG_DESC_LO, 0);
  endtask

  // RUN: APB RESET
  task automatic run_apb_reset();
    bit stored;
    int waited;
    logic [31:0] data;
    test_mode_resets();
    wml_tb_pkg::quad_x = 2;
    wml_tb_pkg::quad_y = 2;
    sink_stall_percent = 10;
    axi_latency = 40;
    power_up();

    // An APB reset while the first of several descriptors is fetched leaves the core's
    // address base as it was, so every queued descriptor is still fetched at base 1. The
    // first burst alone is let through before the reset.
    set_addr_base(7'h01);
    axi_latency = 100;
    axi_hold = 1;
    for (int i = 0; i < 4; i++)
      push(descriptor(28'h0830000 + 28'(i * 128), 64, i / 2, 0, 4 + i % 2, 4 + i / 2));
    axi_hold = 0;
    @(posedge clk iff (axi_arvalid && axi_arready));
    axi_hold = 1;
    apb_reset_start();
    pclk_cycles(2);
    apb_reset_end();
    if (beats_served > 0)
      fail("the first burst returned before the APB reset ended");
    axi_latency = 40;
    expect_register(REG_ADDR_BASE, 0);

    // The base that the reset left in ADDR_BASE differs from the active one, so a PUSH is
    // refused until software writes the base again.
    push_refused(descriptor(28'h0840000, 8, 0, 128, 4, 4));
    set_addr_base(7'h01);
    push(descriptor(28'h0840100, 8, 1, 128, 4, 4));
    axi_hold = 0;
    drain("address base kept through the APB reset");
    apb_write(REG_IRQ_STATUS, 1);

    apb_write(REG_IRQ_ENABLE, 1);
    irq_enabled = 1;
    for (int i = 0; i < 10; i++)
      push(descriptor(28'h0800000 + 28'(i * 128), 64, i % 2, 0, 4 + i % 2, 4, (i % 3 == 0) ? 1 : 0,
                      (i % 3 == 0) ? 1 : 0));

    // reset during a PUSH, which must then never be stored
    fork
      push_checked(descriptor(28'h0810000, 8, 0, 64, 5, 5), REFUSE, stored);
      begin
        @(posedge pclk iff (apb_psel && !apb_penable && apb_paddr == REG_PUSH));
        #1;
        apb_reset_start();
      end
    join

    // the core carries on and retires everything
    waited = 0;
    while (scoreboard::outstanding() > 0 && waited < 40000) begin
      @(posedge clk);
      waited++;
    end
    repeat (300) @(posedge clk);
    if (scoreboard::outstanding() > 0)
      fail("traffic did not drain during the APB reset");

    // first transfer after the release waits and completes
    apb_reset_end();
    apb_write(REG_IRQ_ENABLE, 1);
    irq_enabled = 1;
    expect_register(REG_IRQ_ENABLE, 1);
    expect_register(REG_DESC_LO, 0);
    expect_register(REG_DESC_HI, 0);
    expect_register(REG_ADDR_BASE, 0);
    pclk_cycles(12);
    apb_read(REG_COMPLETION, data);
    check_completion(data);
    if (int'(data[15:0]) != accepted)
      fail($sformatf("COMPLETION counts %0d after the APB reset, expected %0d", data[15:0],
                     accepted));
    check_interrupt(0);

    // normal service again
    push(descriptor(28'h0820000, 16, 0, 0, 4, 4, 1, 1));
    drain("after the APB reset");
    check_interrupt(1);
    apb_write(REG_IRQ_STATUS, 1);
    check_interrupt(0);
  endtask

  // RUN: AXI ERRORS AND ADDRESSES
  task automatic run_axi_errors();
    packet_t p;
    descriptor_t d;
    logic [31:0] earlier;
    logic [31:0] later;
    logic [31:0] status;
    wml_tb_pkg::quad_x = 1;
    wml_tb_pkg::quad_y = 1;
    sink_stall_percent = 10;
    axi_latency = 1;
    axi_latency_spread = 30;
    axi_arready_stall_percent = 40;
    axi_rgap_percent = 30;
    error_first = 40'h00_0001_0060;
    error_last = 40'h00_0001_00A0;
    power_up();

    // bursts at 4 KB boundaries
    push(descriptor(28'(40'h0F60 >> 5), 20, 0, 0, 2, 2));
    push(descriptor(28'(40'h2000 >> 5), 128, 1, 0, 3, 2));
    push(descriptor(28'(40'h3FE0 >> 5), 256, 0, 0, 3, 3));
    push(descriptor(28'(40'h5FC0 >> 5), 70, 1, 10, 4, 3));

    // beats with error responses, delivered as they come
    push(descriptor(28'(40'h0001_0000 >> 5), 12, 0, 0, 2, 3, 1, 0));
    error_decode = 1;
    push(descriptor(28'(40'h0001_0040 >> 5), 6, 1, 50, 0, 2));

    // above 4 GB and across the top of the 8 GB window
    push(descriptor(28'h8000010, 40, 1, 100, 2, 2, 1, 1));
    push(descriptor(28'hFFFFFF8, 16, 0, 200, 2, 2));
    drain("low windows");
    set_addr_base(7'h55);
    push(descriptor(28'hFFFFFF0, 32, 1, 0, 3, 3, 0, 1));
    push(descriptor(28'h0000000, 8, 0, 0, 6, 6));
    drain("window 0x55");
    set_addr_base(7'h7F);
    push(descriptor(28'hFFFFFFC, 8, 0, 8, 2, 2, 1, 1));
    push(descriptor(28'h0000004, 8, 1, 8, 5, 1));
    drain("last window");
    read_status(status);
    if (status[16])
      fail("STATUS bit 16 set in A0 after error responses");

    // a report of error from a tile outside the quad
    set_addr_base(7'h00);
    d = descriptor(28'h0900000, 10, 0, 0, 4, 2, 1, 0);
    d.external_error = 1;
    push(d);
    drain("error report");
    push(descriptor(28'h0900100, 10, 0, 0, 4, 2, 1, 0));
    drain("clean report");

    // malformed neighbor packets: short and long against their count
    p = neighbor_packet(0, 1, 2, 2, 0, 0, 8, 1, 20, 1, 5);
    p = neighbor_packet(0, 1, 3, 3, 0, 0, 4, 1, 40, 1, 6);
    drain("malformed packets");

    // a report for a tag that is not in flight is dropped
    apb_read(REG_COMPLETION, earlier);
    done_in_pending[LINK_W1].push_back(scoreboard::make_report(2, 2, 33, 1));
    done_in_pending[LINK_S0].push_back(scoreboard::make_report(2, 2, int'(earlier[21:16]) + 1, 1));
    pclk_cycles(20);
    apb_read(REG_COMPLETION, later);
    if (later != earlier)
      fail($sformatf("COMPLETION moved from %h to %h on reports of tags not in flight", earlier,
                     later));
    push(descriptor(28'h0900200, 10, 1, 0, 3, 3));
    drain("after stray reports");
  endtask

  // RUN: LIMITS
  task automatic run_limits();
    logic [31:0] data;
    int served;
    wml_tb_pkg::quad_x = 3;
    wml_tb_pkg::quad_y = 3;
    axi_latency = 3;
    power_up();

    // register fields
    apb_write(REG_DESC_LO, 32'hFFFF_FFFF);
    expect_register(REG_DESC_LO, 32'h0FFF_FFFF);
    apb_write(REG_DESC_HI, 32'hFFFF_FFFF);
    expect_register(REG_DESC_HI, 32'h0FFF_FFFF);
    apb_write(REG_ADDR_BASE, 32'hFFFF_FFFF);
    expect_register(REG_ADDR_BASE, 32'h7F);
    apb_write(REG_ADDR_BASE | 12'h002, 32'h12);
    expect_register(REG_ADDR_BASE | 12'h001, 32'h12);
    set_addr_base(7'h00);
    apb_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    expect_register(REG_IRQ_ENABLE, 32'h1);
    apb_write(REG_IRQ_ENABLE, 0);
    expect_register(REG_PUSH, 0);
    expect_register(REG_IRQ_STATUS, 0);
    expect_slverr(0, 12'h020, "unused offset");
    expect_slverr(1, 12'h020, "unused offset");
    expect_slverr(0, 12'hFFC, "unused offset");
    expect_slverr(1, 12'h7F0, "unused offset");
    apb_write(REG_STATUS, 32'hFFFF_FFFF);
    apb_write(REG_COMPLETION, 32'hFFFF_FFFF);
    expect_register(REG_STATUS, 32'h100);
    expect_register(REG_COMPLETION, 0);

    // address bits above the register block
    apb_write(REG_DESC_LO, 32'h0A5A_5A5A);
    apb_write(REG_DESC_HI, 32'h05A5_A5A5);
    for (int b = 5; b < 12; b++) begin
      for (int r = 0; r < 8; r++) begin
        expect_slverr(0, 12'(4 * r) | 12'(1 << b), "address bit above the registers");
        expect_slverr(1, 12'(4 * r) | 12'(1 << b), "address bit above the registers");
      end
    end
    expect_register(REG_DESC_LO, 32'h0A5A_5A5A);
    expect_register(REG_DESC_HI, 32'h05A5_A5A5);
    expect_register(REG_ADDR_BASE, 0);
    expect_register(REG_IRQ_ENABLE, 0);
    expect_register(REG_IRQ_STATUS, 0);
    expect_register(REG_STATUS, 32'h100);

    // offset plus count over the bank
    push_refused(descriptor(28'h0A00000, 100, 0, 200, 6, 6));
    push_refused(descriptor(28'h0A00000, 2, 0, 255, 6, 6));
    push_refused(descriptor(28'h0A00000, 256, 1, 1, 6, 6));
    push_refused(descriptor(28'h0A00000, 129, 1, 128, 6, 6, 1, 1));
    pclk_cycles(10);
    expect_occupancy(0);

    // exactly at the end of the bank
    apb_write(REG_IRQ_ENABLE, 1);
    irq_enabled = 1;
    push(descriptor(28'h0A10000, 1, 0, 255, 6, 6));
    push(descriptor(28'h0A10100, 256, 1, 0, 6, 6, 1, 1));
    push(descriptor(28'h0A10200, 128, 0, 128, 7, 7, 0, 1));
    push(descriptor(28'h0A10300, 1, 0, 0, 7, 6));
    drain("bank limits");
    check_interrupt(1);

    // writes of ones elsewhere leave the pending interrupt set
    apb_write(REG_DESC_LO, 32'hFFFF_FFFF);
    apb_write(REG_DESC_HI, 32'hFFFF_FFFF);
    apb_write(REG_ADDR_BASE, 32'hFFFF_FFFF);
    apb_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    apb_write(REG_STATUS, 32'hFFFF_FFFF);
    apb_write(REG_COMPLETION, 32'hFFFF_FFFF);
    expect_slverr(1, 12'h020, "unused offset");
    expect_slverr(1, 12'h81C, "unused offset");
    check_interrupt(1);
    set_addr_base(7'h00);
    apb_write(REG_IRQ_STATUS, 0);
    check_interrupt(1);
    apb_write(REG_IRQ_ENABLE, 0);
    irq_enabled = 0;
    check_interrupt(1);
    apb_write(REG_IRQ_STATUS, 1);
    check_interrupt(0);
    push(descriptor(28'h0A10400, 256, 0, 0, 6, 6, 1, 1));
    drain("second full bank");
    check_interrupt(1);

    // A push with a new address base is refused while descriptors of the active base still
    // have reads to issue, and a push with the active base is stored. Once the last of those
    // reads has issued, the new base is taken even though their data has not yet returned.
    set_addr_base(7'h01);
    axi_hold = 1;
    for (int i = 0; i < 3; i++)
      push(descriptor(28'h0A20000 + 28'(i * 64), 16, 1, 16 * i, 6 + i % 2, 6 + i / 2));
    set_addr_base(7'h02);
    push_refused(descriptor(28'h0A21000, 8, 0, 0, 7, 7));
    pclk_cycles(10);
    expect_occupancy(3);
    set_addr_base(7'h01);
    push(descriptor(28'h0A22000, 8, 0, 8, 7, 7));
    served = beats_served;
    axi_latency = 400;
    axi_hold = 0;
    while (fetch_expected.size() > 0)
      @(posedge clk);
    set_addr_base(7'h02);
    push(descriptor(28'h0A23000, 8, 0, 16, 7, 7));
    if (beats_served != served)
      fail("data of the base 1 reads returned before the base 2 push");
    axi_latency = 3;
    drain("address base change");
  endtask

  // RUN: QUEUE FULL
  task automatic run_queue_full();
    logic [31:0] status;
    wml_tb_pkg::quad_x = 0;
    wml_tb_pkg::quad_y = 3;
    axi_latency = 3;
    sink_stall_percent = 10;
    power_up();

    // fill the queue while the NoC accepts no read
    axi_hold = 1;
    for (int i = 0; i < QUEUE_DEPTH; i++)
      push(descriptor(28'h0B00000 + 28'(i * 8), 4, 0, 4 * i, 1, 6, 0, 0, i == QUEUE_DEPTH - 1));
    pclk_cycles(10);
    read_status(status);
    if (status[6:0] != 7'(QUEUE_DEPTH) || !status[7])
      fail($sformatf("STATUS %h with a full queue", status));
    push_refused(descriptor(28'h0B10000, 4, 1, 0, 1, 6));
    expect_occupancy(QUEUE_DEPTH);
    axi_hold = 0;
    drain("full queue");

    // tags wrap past the queue depth on packets that leave the quad
    for (int i = 0; i < QUEUE_DEPTH + 6; i++)
      push(descriptor(28'h0B20000 + 28'(i * 8), 2, i % 2, 0, 6, 7));
    drain("tag wrap");
  endtask

  // RUN: LINKS
  // Each outer link in turn takes a stream of packets that reach every output of the tiles,
  // including heads that a legal source never sends on that link, while done reports cross
  // the quad on every done link. Sinks and done links stall often, so the input buffers fill.
  function automatic void random_position(inout int unsigned state, output int x, output int y);
    do begin
      x = int'(draw(state) % 8);
      y = int'(draw(state) % 8);
    end while (scoreboard::in_quad(x, y));
  endfunction

  // Reports start just outside the quad, or farther out, and may end anywhere but at the
  // quad's own root, whose done merge would count them.
  function automatic void transit_reports(inout int unsigned state, input int count);
    int x;
    int y;
    int dest_x;
    int dest_y;
    int planned;
    planned = 0;
    while (planned < count) begin
      random_position(state, x, y);
      dest_x = int'(draw(state) % 8);
      dest_y = int'(draw(state) % 8);
      if (dest_x == 2 * wml_tb_pkg::quad_x && dest_y == 2 * wml_tb_pkg::quad_y)
        continue;
      planned += int'(scoreboard::plan_transit_report(x, y, dest_x, dest_y, int'(draw(state) % 64),
                                                      draw(state) % 4 == 0));
    end
  endfunction

  // The PE array keeps bank 0 of a tile, and a packet for that bank waits at the tile's local
  // output with its input behind it. Packets that cross the tile from its other sides, and at
  // the root a descriptor for a tile outside the quad, must leave the quad meanwhile.
  task automatic bypass(input int tile, input int stuck_side);
    packet_t p;
    packet_t plug;
    int crossing [$];
    int x;
    int y;
    int src_x;
    int src_y;
    int dest_x;
    int dest_y;
    int waited;
    x = 2 * wml_tb_pkg::quad_x + (tile & 1);
    y = 2 * wml_tb_pkg::quad_y + (tile >> 1);
    while (bank_ready_of(tile)[0])
      @(posedge clk);
    pe_hold[tile][0] = 1;
    beyond_side(tile, stuck_side, src_x, src_y);
    plug = entry_packet(side_link(tile, stuck_side), src_x, src_y, x, y, 0, 0, 2, 0, 0);
    p = entry_packet(side_link(tile, stuck_side), src_x, src_y, x, y, 0, 0, 6, 0, 0);
    while (packet_ready_cycle[plug.id % MAX_PACKETS] < 0)
      @(posedge clk);
    repeat (20) @(posedge clk);

    for (int side = PORT_NORTH; side <= PORT_WEST; side++) begin
      if (side == stuck_side)
        continue;
      beyond_side(tile, side, src_x, src_y);
      beyond_side(tile, (side + 1) % 4 + 1, dest_x, dest_y);
      p = entry_packet(side_link(tile, side), src_x, src_y, dest_x, dest_y, 0, 0, 12, 0, 0);
      crossing.push_back(p.id);
    end
    if (tile == TILE_SW) begin
      crossing.push_back(next_id);
      push(descriptor(28'h0530000 + 28'(stuck_side * 64), 12, 0, 0, x + 2, y));
    end

    // a packet has left when its last copy's tail has
    waited = 0;
    while (waited < 1500 && copies_out(crossing) > 0) begin
      @(posedge clk);
      waited++;
    end
    if (copies_out(crossing) > 0)
      fail($sformatf("tile %s: packets across it stopped while its local output waited",
                     scoreboard::tile_name(tile)));
    pe_hold[tile][0] = 0;
    wait_drained(4000, $sformatf("bypass at tile %s", scoreboard::tile_name(tile)));
  endtask

  // A packet's tail waits in an input buffer while the PE array keeps the bank that the
  // packet loads, so the next head waits in the buffer's second entry. That head leaves by
  // each output that the tile allows for the input in turn. Both tiles on the link's line
  // across the quad are tried, so inner inputs are covered as well as outer ones.
  task automatic second_entry(input int link);
    packet_t p;
    packet_t plug;
    int tile;
    int x;
    int y;
    int from;
    int src_x;
    int src_y;
    int dest_x;
    int dest_y;
    scoreboard::entry_tile(link, x, y, from);
    beyond_side(scoreboard::tile_index(x, y), from, src_x, src_y);
    for (int hop = 0; hop < 2; hop++) begin
      tile = scoreboard::tile_index(x, y);
      if (hop == 1)
        tile ^= (from == PORT_NORTH || from == PORT_SOUTH) ? 2 : 1;
      for (int side = PORT_LOCAL; side <= PORT_WEST; side++) begin
        if ((side == PORT_NORTH || side == PORT_SOUTH) && side == from)
          continue;
        if ((side == PORT_EAST && from != PORT_WEST) || (side == PORT_WEST && from != PORT_EAST))
          continue;
        while (bank_ready_of(tile)[0])
          @(posedge clk);
        pe_hold[tile][0] = 1;
        dest_x = 2 * wml_tb_pkg::quad_x + (tile & 1);
        dest_y = 2 * wml_tb_pkg::quad_y + (tile >> 1);
        plug = entry_packet(link, src_x, src_y, dest_x, dest_y, 0, 0, 1, 0, 0);
        p = entry_packet(link, src_x, src_y, dest_x, dest_y, 0, 0, 1, 0, 8);
        if (side != PORT_LOCAL)
          beyond_side(tile, side, dest_x, dest_y);
        p = entry_packet(link, src_x, src_y, dest_x, dest_y, 0, 0, 3, 1, 0);
        while (packet_ready_cycle[plug.id % MAX_PACKETS] < 0)
          @(posedge clk);
        repeat (30) @(posedge clk);
        pe_hold[tile][0] = 0;
        wait_drained(2000, $sformatf("second entry behind link %s", scoreboard::link_name(link)));
      end
    end
  endtask

  function automatic int copies_out(int ids [$]);
    int total;
    total = 0;
    foreach (ids[i])
      total += copies_left[ids[i] % MAX_PACKETS];
    return total;
  endfunction

  // Reports from every side that can reach one output of a tile arrive together with
  // reports of the tile's own deliveries that leave by it, and queue while every done sink
  // refuses them. Once the sinks open, the output's round-robin serves all of its inputs in
  // turn, so each input is picked after each other one.
  task automatic report_burst(inout int unsigned state, input int tile, input int side);
    packet_t p;
    int tile_x;
    int tile_y;
    int x;
    int y;
    int end_x;
    int end_y;
    int enter_side;
    int leave_side;
    int link;
    int taken [5];
    tile_x = 2 * wml_tb_pkg::quad_x + (tile & 1);
    tile_y = 2 * wml_tb_pkg::quad_y + (tile >> 1);
    taken = '{default: 0};
    done_stall_percent = 100;
    for (int attempt = 0; attempt < 4000; attempt++) begin
      random_position(state, x, y);
      end_x = int'(draw(state) % 8);
      end_y = int'(draw(state) % 8);
      if (end_x == 2 * wml_tb_pkg::quad_x && end_y == 2 * wml_tb_pkg::quad_y)
        continue;
      scoreboard::report_sides(x, y, end_x, end_y, tile_x, tile_y, enter_side, leave_side);
      if (leave_side != side || enter_side < 0 || taken[enter_side] >= 5)
        continue;
      void'(scoreboard::plan_transit_report(x, y, end_x, end_y, int'(draw(state) % 64),
                                            draw(state) % 4 == 0));
      taken[enter_side]++;
    end

    // deliveries by one link, whose reports leave by the same output
    link = side_link(tile, int'(draw(state) % 4) + 1);
    for (int i = 0; i < 5; i++) begin
      do begin
        random_position(state, x, y);
        scoreboard::report_sides(tile_x, tile_y, x, y, tile_x, tile_y, enter_side, leave_side);
      end while (leave_side != side);
      p = entry_packet(link, x, y, tile_x, tile_y, 0, 0, 1 + i, 0, int'(draw(state) % 256));
    end
    repeat (100) @(posedge clk);
    done_stall_percent = 30;
    wait_drained(4000, $sformatf("report burst through tile %s", scoreboard::tile_name(tile)));
  endtask

  // REPORT ORDER
  function automatic string side_name(int side);
    string names [5] = '{"local", "north", "east", "south", "west"};
    return names[side];
  endfunction

  // Inputs that a report may leave an output from, in compass order: the tile itself and the
  // opposite side, and for a north or south output also east and west.
  function automatic void report_inputs(input int leave, ref int inputs [$]);
    inputs.delete();
    for (int side = PORT_LOCAL; side <= PORT_WEST; side++) begin
      if (side == leave)
        continue;
      if ((leave == PORT_EAST || leave == PORT_WEST) && side != PORT_LOCAL
          && side != (leave == PORT_EAST ? PORT_WEST : PORT_EAST))
        continue;
      inputs.push_back(side);
    end
  endfunction

  function automatic int report_exit(int tile, int leave);
    int end_x;
    int end_y;
    int enter_link;
    int exit_link;
    beyond_side(tile, leave, end_x, end_y);
    scoreboard::report_route(2 * wml_tb_pkg::quad_x + (tile & 1),
                             2 * wml_tb_pkg::quad_y + (tile >> 1), end_x, end_y, enter_link,
                             exit_link);
    return exit_link;
  endfunction

  // A report that passes one output of a tile starts just outside the quad on the side by
  // which it enters the tile, or at the tile itself, and ends just outside the quad beyond the
  // side by which it leaves. It therefore goes straight on through any tile after this one. A
  // delivery comes in on the tile's own north-south link and writes one flit, in the two banks
  // by turns.
  int delivery_bank = 0;

  function automatic report_source_t plan_report(int tile, int enter, int leave);
    report_source_t source;
    int start_x;
    int start_y;
    int end_x;
    int end_y;
    int enter_link;
    int exit_link;
    int tag;
    source = '{default: '0};
    beyond_side(tile, leave, end_x, end_y);
    source.delivery = enter == PORT_LOCAL;
    if (source.delivery) begin
      source.link = side_link(tile, (tile & 2) ? PORT_NORTH : PORT_SOUTH);
      source.packet = entry_packet(source.link, end_x, end_y, 2 * wml_tb_pkg::quad_x + (tile & 1),
                                   2 * wml_tb_pkg::quad_y + (tile >> 1), 0, 0, 1, delivery_bank,
                                   0, -1, 0);
      delivery_bank ^= 1;
      source.report = scoreboard::make_report(end_x, end_y, int'(source.packet.head[42:37]), 0);
    end else begin
      beyond_side(tile, enter, start_x, start_y);
      tag = neighbor_tag % 64;
      neighbor_tag++;
      source.report = scoreboard::make_report(end_x, end_y, tag, 0);
      scoreboard::report_route(start_x, start_y, end_x, end_y, enter_link, exit_link);
      source.link = enter_link;
      done_out_expected[exit_link].push_back(source.report);
    end
    return source;
  endfunction

  function automatic void offer_report(report_source_t source);
    report_cycle.delete(source.report);
    if (source.delivery)
      link_in_pending[source.link].push_back(source.packet);
    else
      done_in_pending[source.link].push_back(source.report);
  endfunction

  // Waits until every report is in the quad and every delivery has loaded its bank.
  task automatic settle_reports(input report_source_t sources [$], input string what);
    bit busy;
    int waited;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
      busy = 0;
      foreach (sources[i])
        busy |= sources[i].delivery && packet_ready_cycle[sources[i].packet.id % MAX_PACKETS] < 0;
      for (int l = 0; l < LINKS; l++)
        busy |= done_in_pending[l].size() > 0;
    end while (busy && waited < 3000);
    if (busy)
      fail($sformatf("%s: reports did not come in", what));
    repeat (20) @(posedge clk);
  endtask

  // Reports of one input alone fill the output and every buffer up to the done sink, which
  // refuses them. Then reports queue at the contending inputs, two at each and one at the
  // first input. The first input was granted last, so once the sink opens the output serves
  // the others in compass order from the one after it, then each input in turn while it has
  // reports.
  task automatic report_order(input int tile, input int leave, input int first,
                              input int contenders [$]);
    report_source_t source;
    report_source_t sources [$];
    logic [12:0] queued [$];
    int queued_side [$];
    logic [12:0] expected [$];
    int exit_link;
    int fill;
    int last;
    int index;
    bit edge_tile;
    string what;
    what = $sformatf("report order at tile %s, %s output, %s first, %0d inputs",
                     scoreboard::tile_name(tile), side_name(leave), side_name(first),
                     contenders.size());
    exit_link = report_exit(tile, leave);

    // The output register alone at the quad's edge, else also the next tile's input buffer
    // and output register
    case (leave)
      PORT_NORTH: edge_tile = (tile & 2) != 0;
      PORT_SOUTH: edge_tile = (tile & 2) == 0;
      PORT_EAST: edge_tile = (tile & 1) != 0;
      default: edge_tile = (tile & 1) == 0;
    endcase
    fill = edge_tile ? 1 : 4;

    done_hold[exit_link] = 1;
    for (int i = 0; i < fill; i++) begin
      source = plan_report(tile, first, leave);
      offer_report(source);
      sources.push_back(source);
      expected.push_back(source.report);
    end
    settle_reports(sources, what);
    foreach (contenders[k]) begin
      for (int i = 0; i < ((contenders[k] == first) ? 1 : 2); i++) begin
        source = plan_report(tile, contenders[k], leave);
        offer_report(source);
        sources.push_back(source);
        queued.push_back(source.report);
        queued_side.push_back(contenders[k]);
      end
    end
    settle_reports(sources, what);

    last = first;
    while (queued.size() > 0) begin
      index = -1;
      for (int step = 1; step <= 5 && index < 0; step++)
        foreach (queued_side[i])
          if (index < 0 && queued_side[i] == (last + step) % 5)
            index = i;
      expected.push_back(queued[index]);
      last = queued_side[index];
      queued.delete(index);
      queued_side.delete(index);
    end
    if (done_out_expected[exit_link].size() != expected.size())
      fail($sformatf("%s: %0d reports planned on done %s, %0d in the order", what,
                     done_out_expected[exit_link].size(), scoreboard::link_name(exit_link),
                     expected.size()));
    done_out_expected[exit_link] = expected;
    done_ordered[exit_link] = 1;
    done_hold[exit_link] = 0;
    wait_drained(4000, what);
    done_ordered[exit_link] = 0;
  endtask

  task automatic run_links();
    packet_t p;
    int unsigned state;
    int inputs [$];
    int x;
    int y;
    int side;
    int src_x;
    int src_y;
    int dest_x;
    int dest_y;
    int flits;
    int sent;
    int kind;
    state = 32'h2F6B0C1D ^ 32'(seed);
    wml_tb_pkg::quad_x = 2;
    wml_tb_pkg::quad_y = 1;
    sink_stall_percent = 35;
    source_gap_percent = 10;
    done_stall_percent = 40;
    done_gap_percent = 10;
    power_up();

    // The first packet on every link names no output of the tile that it enters, so it is
    // dropped whole. A packet that is delivered follows it.
    for (int link = 0; link < LINKS; link++) begin
      scoreboard::entry_tile(link, x, y, side);
      random_position(state, src_x, src_y);
      case (side)
        PORT_NORTH, PORT_SOUTH: p = entry_packet(link, src_x, src_y, x ^ 1, y, 0, 0, 3, 0, 0);
        PORT_EAST: p = entry_packet(link, src_x, src_y, x + 1, y, 0, 0, 3, 0, 0);
        default: p = entry_packet(link, src_x, src_y, x - 1, y, 0, 0, 3, 0, 0);
      endcase
      p = entry_packet(link, src_x, src_y, x, y, 0, 0, 4, link / 4, 16 * link);
    end
    wait_drained(2000, "first packets after reset");

    // packets that pass a tile by other outputs while its local output waits for a bank
    for (int tile = 0; tile < TILES; tile++)
      for (int side = PORT_NORTH; side <= PORT_WEST; side++)
        bypass(tile, side);
    for (int link = 0; link < LINKS; link++)
      second_entry(link);

    // a quarter of all report paths across the quad, drawn at random
    for (int start_x = 0; start_x < 8; start_x++) begin
      for (int start_y = 0; start_y < 8; start_y++) begin
        for (int end_x = 0; end_x < 8; end_x++) begin
          for (int end_y = 0; end_y < 8; end_y++) begin
            if (scoreboard::in_quad(start_x, start_y) || (end_x == 2 * wml_tb_pkg::quad_x
                                                          && end_y == 2 * wml_tb_pkg::quad_y))
              continue;
            if (draw(state) % 4 == 0)
              void'(scoreboard::plan_transit_report(start_x, start_y, end_x, end_y,
                                                    int'(draw(state) % 64), draw(state) % 4 == 0));
          end
        end
      end
    end
    wait_drained(6000, "reports across the quad");

    // every output of every tile under contention, twice
    done_gap_percent = 0;
    for (int round = 0; round < 2; round++)
      for (int tile = 0; tile < TILES; tile++)
        for (int side = PORT_NORTH; side <= PORT_WEST; side++)
          report_burst(state, tile, side);

    // Every output of every tile in a set order, each input granted last in turn. Every input
    // of the output contends, then each pair of them after each other input.
    done_stall_percent = 0;
    for (int tile = 0; tile < TILES; tile++) begin
      for (int leave = PORT_NORTH; leave <= PORT_WEST; leave++) begin
        report_inputs(leave, inputs);
        foreach (inputs[k])
          report_order(tile, leave, inputs[k], inputs);
        foreach (inputs[a])
          for (int b = a + 1; b < inputs.size(); b++)
            foreach (inputs[k])
              if (k != a && k != b)
                report_order(tile, leave, inputs[k], '{inputs[a], inputs[b]});
      end
    end
    done_stall_percent = 40;
    done_gap_percent = 10;

    // The packets of one link share a source, since multicasts among them are in flight
    // together and may only be so within one quad.
    for (int link = 0; link < LINKS; link++) begin
      transit_reports(state, 30);
      random_position(state, src_x, src_y);
      src_x &= ~1;
      src_y &= ~1;
      for (int i = 0; i < 16; i++) begin
        kind = int'(draw(state) % 16);
        flits = 1 + int'(draw(state) % 20);
        sent = flits;
        if (kind == 0)
          sent = 0;
        else if (kind == 1)
          sent = flits + 1 + int'(draw(state) % 3);
        else if (kind == 2)
          sent = int'(draw(state) % 32'(flits));

        // destinations mostly in or next to the quad
        dest_x = 2 * wml_tb_pkg::quad_x - 1 + int'(draw(state) % 4);
        dest_y = 2 * wml_tb_pkg::quad_y - 1 + int'(draw(state) % 4);
        if (kind == 3) begin
          dest_x = int'(draw(state) % 8);
          dest_y = int'(draw(state) % 8);
        end
        p = entry_packet(link, src_x, src_y, dest_x, dest_y, int'(draw(state) % 3),
                         int'(draw(state) % 3), flits, int'(draw(state) % 2),
                         int'(draw(state) % 256), sent);
      end
      wait_drained(8000, $sformatf("packets on link %s", scoreboard::link_name(link)));
    end
  endtask

  // RUN: WORKLOAD
  // Sustained multicast of full banks to the quad's four tiles, read back at once.
  task automatic run_workload();
    real rate;
    real worst;
    localparam int DESCRIPTORS = 24;
    wml_tb_pkg::quad_x = 1;
    wml_tb_pkg::quad_y = 1;
    axi_latency = 8;
    power_up();
    for (int i = 0; i < DESCRIPTORS; i++)
      push(descriptor(28'h0C00000 + 28'(i * 256), 256, i % 2, 0, 2, 2, 1, 1));
    drain("workload", 20000);
    worst = 2.0;
    for (int t = 0; t < TILES; t++) begin
      rate = real'(flits_delivered[t]) / real'(last_ready_cycle[t] - first_beat_cycle);
      $display("tile %s: %0d flits in %0d cycles, %0.4f per cycle", scoreboard::tile_name(t),
               flits_delivered[t], last_ready_cycle[t] - first_beat_cycle, rate);
      if (rate < worst)
        worst = rate;
    end
    $display("FIGURE tile_flits_per_cycle %0.4f", worst);
  endtask

  // RUN SELECTION
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "unicast";
    void'($value$plusargs("seed=%d", seed));
    case (test_name)
      "unicast": run_unicast();
      "multicast": run_multicast();
      "mixed": run_mixed();
      "crossing": run_crossing();
      "bank_hold": run_bank_hold();
      "core_reset": run_core_reset();
      "apb_reset": run_apb_reset();
      "axi_errors": run_axi_errors();
      "limits": run_limits();
      "queue_full": run_queue_full();
      "links": run_links();
      "workload": run_workload();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
