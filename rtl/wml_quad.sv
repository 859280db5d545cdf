// Quad top of the weight multicast loader: four tiles, the APB registers, the fetch path and the done merge.
module wml_quad
  import wml_pkg::*;
(
  // CLOCKS, RESETS AND POSITION
  input  logic clk,
  input  logic rst_n,
  input  logic pclk,
  input  logic presetn,
  input  logic [1:0] quad_x,
  input  logic [1:0] quad_y,

  // MESH AND DONE LINKS
  input  logic link_n0_in_valid,
  input  logic [FLIT_BITS-1:0] link_n0_in_flit,
  output logic link_n0_in_ready,
  output logic link_n0_out_valid,
  output logic [FLIT_BITS-1:0] link_n0_out_flit,
  input  logic link_n0_out_ready,
  input  logic link_n0_done_in_valid,
  input  logic [REPORT_BITS-1:0] link_n0_done_in_report,
  output logic link_n0_done_in_ready,
  output logic link_n0_done_out_valid,
  output logic [REPORT_BITS-1:0] link_n0_done_out_report,
  input  logic link_n0_done_out_ready,

  input  logic link_n1_in_valid,
  input  logic [FLIT_BITS-1:0] link_n1_in_flit,
  output logic link_n1_in_ready,
  output logic link_n1_out_valid,
  output logic [FLIT_BITS-1:0] link_n1_out_flit,
  input  logic link_n1_out_ready,
  input  logic link_n1_done_in_valid,
  input  logic [REPORT_BITS-1:0] link_n1_done_in_report,
  output logic link_n1_done_in_ready,
  output logic link_n1_done_out_valid,
  output logic [REPORT_BITS-1:0] link_n1_done_out_report,
  input  logic link_n1_done_out_ready,

  input  logic link_s0_in_valid,
  input  logic [FLIT_BITS-1:0] link_s0_in_flit,
  output logic link_s0_in_ready,
  output logic link_s0_out_valid,
  output logic [FLIT_BITS-1:0] link_s0_out_flit,
  input  logic link_s0_out_ready,
  input  logic link_s0_done_in_valid,
  input  logic [REPORT_BITS-1:0] link_s0_done_in_report,
  output logic link_s0_done_in_ready,
  output logic link_s0_done_out_valid,
  output logic [REPORT_BITS-1:0] link_s0_done_out_report,
  input  logic link_s0_done_out_ready,

  input  logic link_s1_in_valid,
  input  logic [FLIT_BITS-1:0] link_s1_in_flit,
  output logic link_s1_in_ready,
  output logic link_s1_out_valid,
  output logic [FLIT_BITS-1:0] link_s1_out_flit,
  input  logic link_s1_out_ready,
  input  logic link_s1_done_in_valid,
  input  logic [REPORT_BITS-1:0] link_s1_done_in_report,
  output logic link_s1_done_in_ready,
  output logic link_s1_done_out_valid,
  output logic [REPORT_BITS-1:0] link_s1_done_out_report,
  input  logic link_s1_done_out_ready,

  input  logic link_e0_in_valid,
  input  logic [FLIT_BITS-1:0] link_e0_in_flit,
  output logic link_e0_in_ready,
  output logic link_e0_out_valid,
  output logic [FLIT_BITS-1:0] link_e0_out_flit,
  input  logic link_e0_out_ready,
  input  logic link_e0_done_in_valid,
  input  logic [REPORT_BITS-1:0] link_e0_done_in_report,
  output logic link_e0_done_in_ready,
  output logic link_e0_done_out_valid,
  output logic [REPORT_BITS-1:0] link_e0_done_out_report,
  input  logic link_e0_done_out_ready,

  input  logic link_e1_in_valid,
  input  logic [FLIT_BITS-1:0] link_e1_in_flit,
  output logic link_e1_in_ready,
  output logic link_e1_out_valid,
  output logic [FLIT_BITS-1:0] link_e1_out_flit,
  input  logic link_e1_out_ready,
  input  logic link_e1_done_in_valid,
  input  logic [REPORT_BITS-1:0] link_e1_done_in_report,
  output logic link_e1_done_in_ready,
  output logic link_e1_done_out_valid,
  output logic [REPORT_BITS-1:0] link_e1_done_out_report,
  input  logic link_e1_done_out_ready,

  input  logic link_w0_in_valid,
  input  logic [FLIT_BITS-1:0] link_w0_in_flit,
  output logic link_w0_in_ready,
  output logic link_w0_out_valid,
  output logic [FLIT_BITS-1:0] link_w0_out_flit,
  input  logic link_w0_out_ready,
  input  logic link_w0_done_in_valid,
  input  logic [REPORT_BITS-1:0] link_w0_done_in_report,
  output logic link_w0_done_in_ready,
  output logic link_w0_done_out_valid,
  output logic [REPORT_BITS-1:0] link_w0_done_out_report,
  input  logic link_w0_done_out_ready,

  input  logic link_w1_in_valid,
  input  logic [FLIT_BITS-1:0] link_w1_in_flit,
  output logic link_w1_in_ready,
  output logic link_w1_out_valid,
  output logic [FLIT_BITS-1:0] link_w1_out_flit,
  input  logic link_w1_out_ready,
  input  logic link_w1_done_in_valid,
  input  logic [REPORT_BITS-1:0] link_w1_done_in_report,
  output logic link_w1_done_in_ready,
  output logic link_w1_done_out_valid,
  output logic [REPORT_BITS-1:0] link_w1_done_out_report,
  input  logic link_w1_done_out_ready,

  // PE READ PORTS
  input  logic pe_sw_read_en,
  input  logic [8:0] pe_sw_read_addr,
  output logic [DATA_BITS-1:0] pe_sw_read_data,
  output logic [1:0] pe_sw_bank_ready,
  input  logic [1:0] pe_sw_bank_release,
  input  logic pe_se_read_en,
  input  logic [8:0] pe_se_read_addr,
  output logic [DATA_BITS-1:0] pe_se_read_data,
  output logic [1:0] pe_se_bank_ready,
  input  logic [1:0] pe_se_bank_release,
  input  logic pe_nw_read_en,
  input  logic [8:0] pe_nw_read_addr,
  output logic [DATA_BITS-1:0] pe_nw_read_data,
  output logic [1:0] pe_nw_bank_ready,
  input  logic [1:0] pe_nw_bank_release,
  input  logic pe_ne_read_en,
  input  logic [8:0] pe_ne_read_addr,
  output logic [DATA_BITS-1:0] pe_ne_read_data,
  output logic [1:0] pe_ne_bank_ready,
  input  logic [1:0] pe_ne_bank_release,

  // AXI4 READ
  output logic axi_arvalid,
  input  logic axi_arready,
  output logic [39:0] axi_araddr,
  output logic [7:0] axi_arlen,
  input  logic axi_rvalid,
  output logic axi_rready,
  input  logic [DATA_BITS-1:0] axi_rdata,
  input  logic [1:0] axi_rresp,
  input  logic axi_rlast,

  // APB
  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,
  output logic irq,

  // TEST
  input  logic scan_en,
  input  logic test_mode,
  input  logic [35:0] scan_in,
  output logic [35:0] scan_out
);

  // RESETS
  // The core reset reaches the tiles and the top's own core logic through one
  // more register in the spine. The synchronizer's output clears it at once,
  // so every core register still sees the reset at the first clk edge after
  // rst_n falls, and the release comes one edge after the synchronizer's.
  logic core_reset_sync_n;
  logic core_rst_n;
  logic apb_rst_n;
  logic apb_core_rst_n;

  wml_reset_sync u_core_reset_sync (
    .clk(clk),
    .arst_n(rst_n),
    .test_mode(test_mode),
    .rst_n(core_reset_sync_n)
  );

  always_ff @(posedge clk or negedge core_reset_sync_n) begin
    if (!core_reset_sync_n)
      core_rst_n <= 1'b0;
    else
      core_rst_n <= core_reset_sync_n;
  end

  wml_reset_sync u_apb_reset_sync (
    .clk(pclk),
    .arst_n(presetn),
    .test_mode(test_mode),
    .rst_n(apb_rst_n)
  );

  // The APB registers read the core reset as pclk data, so its view asserts
  // and releases at pclk edges. It is seen from the third pclk edge after
  // rst_n falls through the third edge after rst_n rises, long after the
  // core's own release.
  wml_reset_view u_core_reset_view (
    .clk(pclk),
    .arst_n(rst_n),
    .test_mode(test_mode),
    .rst_n(apb_core_rst_n)
  );

  // APB REGISTERS
  logic push_request;
  logic push_commit;
  logic [DESC_BITS-1:0] apb_descriptor;
  logic [6:0] apb_base;
  logic push_acknowledge;
  logic push_refused;
  logic status_request;
  logic status_acknowledge;
  logic [29:0] status_snapshot;

  wml_apb_regs u_apb_regs (
    .pclk(pclk),
    .rst_n(apb_rst_n),
    .core_rst_n(apb_core_rst_n),
    .psel(apb_psel),
    .penable(apb_penable),
    .pwrite(apb_pwrite),
    .paddr(apb_paddr),
    .pwdata(apb_pwdata),
    .prdata(apb_prdata),
    .pready(apb_pready),
    .pslverr(apb_pslverr),
    .irq(irq),
    .push_request(push_request),
    .push_commit(push_commit),
    .push_descriptor(apb_descriptor),
    .push_base(apb_base),
    .push_acknowledge(push_acknowledge),
    .push_refused(push_refused),
    .status_request(status_request),
    .status_acknowledge(status_acknowledge),
    .status_snapshot(status_snapshot)
  );

  // CROSSINGS
  logic push;
  logic [DESC_BITS-1:0] push_descriptor;
  logic [6:0] active_base;
  logic queue_full;
  logic reads_pending;
  logic [6:0] occupancy;
  logic [15:0] retired_count;
  logic [TAG_BITS-1:0] last_tag;
  logic last_error;

  wml_push_receiver u_push_receiver (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .request(push_request),
    .commit(push_commit),
    .descriptor(apb_descriptor),
    .base(apb_base),
    .acknowledge(push_acknowledge),
    .refused(push_refused),
    .queue_full(queue_full),
    .reads_pending(reads_pending),
    .push(push),
    .push_descriptor(push_descriptor),
    .active_base(active_base)
  );

  wml_status_sender u_status_sender (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .request(status_request),
    .acknowledge(status_acknowledge),
    .snapshot(status_snapshot),
    .occupancy(occupancy),
    .retired_count(retired_count),
    .last_tag(last_tag),
    .last_error(last_error)
  );

  // DESCRIPTOR QUEUE
  logic fetch_idle;
  logic fetch_load;
  logic [DESC_BITS-1:0] fetch_descriptor;
  logic [6:0] fetch_pointer;
  logic head_valid;
  logic [27:0] head_descriptor;
  logic [TAG_BITS-1:0] head_tag;
  logic head_pop;
  logic retire;
  logic [6:0] retire_pointer;

  wml_desc_queue u_desc_queue (
    .clk(clk),
    .rst_n(core_rst_n),
    .push(push),
    .push_descriptor(push_descriptor),
    .occupancy(occupancy),
    .full(queue_full),
    .fetch_idle(fetch_idle),
    .reads_pending(reads_pending),
    .fetch_load(fetch_load),
    .fetch_descriptor(fetch_descriptor),
    .fetch_pointer(fetch_pointer),
    .head_valid(head_valid),
    .head_descriptor(head_descriptor),
    .head_tag(head_tag),
    .head_pop(head_pop),
    .retire(retire),
    .retire_pointer(retire_pointer)
  );

  // FETCH ENGINE
  logic staging_read;

  wml_fetch u_fetch (
    .clk(clk),
    .rst_n(core_rst_n),
    .base(active_base),
    .fetch_idle(fetch_idle),
    .fetch_load(fetch_load),
    .fetch_address(fetch_descriptor[DESC_ADDR +: 28]),
    .fetch_count(fetch_descriptor[DESC_COUNT +: 8]),
    .staging_read(staging_read),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen)
  );

  // STAGING BUFFER
  logic staging_available;
  logic [DATA_BITS-1:0] staging_data;

  wml_staging u_staging (
    .clk(clk),
    .rst_n(core_rst_n),
    .axi_rvalid(axi_rvalid),
    .axi_rdata(axi_rdata),
    .axi_rready(axi_rready),
    .available(staging_available),
    .read(staging_read),
    .read_data(staging_data)
  );

  // INJECTOR
  logic inject_valid;
  logic [FLIT_BITS-1:0] inject_flit;
  logic inject_ready;

  wml_injector u_injector (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .quad_x(quad_x),
    .quad_y(quad_y),
    .head_valid(head_valid),
    .head_descriptor(head_descriptor),
    .head_tag(head_tag),
    .head_pop(head_pop),
    .staging_available(staging_available),
    .staging_data(staging_data),
    .staging_read(staging_read),
    .inject_valid(inject_valid),
    .inject_flit(inject_flit),
    .inject_ready(inject_ready)
  );

  // DONE MERGE
  logic root_done_valid;
  logic [REPORT_BITS-1:0] root_done_report;
  logic root_done_ready;

  wml_done_merge u_done_merge (
    .clk(clk),
    .rst_n(core_rst_n),
    .quad_x(quad_x),
    .quad_y(quad_y),
    .report_valid(root_done_valid),
    .report(root_done_report),
    .report_ready(root_done_ready),
    .fetch_load(fetch_load),
    .fetch_log2_width(fetch_descriptor[DESC_LOG2_WIDTH +: 2]),
    .fetch_log2_height(fetch_descriptor[DESC_LOG2_HEIGHT +: 2]),
    .fetch_pointer(fetch_pointer),
    .retire_pointer(retire_pointer),
    .retire(retire),
    .retired_count(retired_count),
    .last_tag(last_tag),
    .last_error(last_error)
  );

  // TILES
  // Inner links are named by the direction in which valid and flit travel
  logic sw_to_se_valid;
  logic [FLIT_BITS-1:0] sw_to_se_flit;
  logic sw_to_se_ready;
  logic sw_to_se_done_valid;
  logic [REPORT_BITS-1:0] sw_to_se_done_report;
  logic sw_to_se_done_ready;
  logic se_to_sw_valid;
  logic [FLIT_BITS-1:0] se_to_sw_flit;
  logic se_to_sw_ready;
  logic se_to_sw_done_valid;
  logic [REPORT_BITS-1:0] se_to_sw_done_report;
  logic se_to_sw_done_ready;
  logic nw_to_ne_valid;
  logic [FLIT_BITS-1:0] nw_to_ne_flit;
  logic nw_to_ne_ready;
  logic nw_to_ne_done_valid;
  logic [REPORT_BITS-1:0] nw_to_ne_done_report;
  logic nw_to_ne_done_ready;
  logic ne_to_nw_valid;
  logic [FLIT_BITS-1:0] ne_to_nw_flit;
  logic ne_to_nw_ready;
  logic ne_to_nw_done_valid;
  logic [REPORT_BITS-1:0] ne_to_nw_done_report;
  logic ne_to_nw_done_ready;
  logic sw_to_nw_valid;
  logic [FLIT_BITS-1:0] sw_to_nw_flit;
  logic sw_to_nw_ready;
  logic sw_to_nw_done_valid;
  logic [REPORT_BITS-1:0] sw_to_nw_done_report;
  logic sw_to_nw_done_ready;
  logic nw_to_sw_valid;
  logic [FLIT_BITS-1:0] nw_to_sw_flit;
  logic nw_to_sw_ready;
  logic nw_to_sw_done_valid;
  logic [REPORT_BITS-1:0] nw_to_sw_done_report;
  logic nw_to_sw_done_ready;
  logic se_to_ne_valid;
  logic [FLIT_BITS-1:0] se_to_ne_flit;
  logic se_to_ne_ready;
  logic se_to_ne_done_valid;
  logic [REPORT_BITS-1:0] se_to_ne_done_report;
  logic se_to_ne_done_ready;
  logic ne_to_se_valid;
  logic [FLIT_BITS-1:0] ne_to_se_flit;
  logic ne_to_se_ready;
  logic ne_to_se_done_valid;
  logic [REPORT_BITS-1:0] ne_to_se_done_report;
  logic ne_to_se_done_ready;

  // Only the root tile takes injected packets and hands done reports to the
  // top. The other three get a tied-off injection port and a done output that
  // is always ready.
  wml_tile u_tile_sw (
    .clk(clk),
    .rst_n(core_rst_n),
    .tile_x({quad_x, 1'b0}),
    .tile_y({quad_y, 1'b0}),
    .link_outer_ns_in_valid(link_s0_in_valid),
    .link_outer_ns_in_flit(link_s0_in_flit),
    .link_outer_ns_in_ready(link_s0_in_ready),
    .link_outer_ns_out_valid(link_s0_out_valid),
    .link_outer_ns_out_flit(link_s0_out_flit),
    .link_outer_ns_out_ready(link_s0_out_ready),
    .link_outer_ns_done_in_valid(link_s0_done_in_valid),
    .link_outer_ns_done_in_report(link_s0_done_in_report),
    .link_outer_ns_done_in_ready(link_s0_done_in_ready),
    .link_outer_ns_done_out_valid(link_s0_done_out_valid),
    .link_outer_ns_done_out_report(link_s0_done_out_report),
    .link_outer_ns_done_out_ready(link_s0_done_out_ready),
    .link_outer_ew_in_valid(link_w1_in_valid),
    .link_outer_ew_in_flit(link_w1_in_flit),
    .link_outer_ew_in_ready(link_w1_in_ready),
    .link_outer_ew_out_valid(link_w1_out_valid),
    .link_outer_ew_out_flit(link_w1_out_flit),
    .link_outer_ew_out_ready(link_w1_out_ready),
    .link_outer_ew_done_in_valid(link_w1_done_in_valid),
    .link_outer_ew_done_in_report(link_w1_done_in_report),
    .link_outer_ew_done_in_ready(link_w1_done_in_ready),
    .link_outer_ew_done_out_valid(link_w1_done_out_valid),
    .link_outer_ew_done_out_report(link_w1_done_out_report),
    .link_outer_ew_done_out_ready(link_w1_done_out_ready),
    .link_inner_ew_in_valid(se_to_sw_valid),
    .link_inner_ew_in_flit(se_to_sw_flit),
    .link_inner_ew_in_ready(se_to_sw_ready),
    .link_inner_ew_out_valid(sw_to_se_valid),
    .link_inner_ew_out_flit(sw_to_se_flit),
    .link_inner_ew_out_ready(sw_to_se_ready),
    .link_inner_ew_done_in_valid(se_to_sw_done_valid),
    .link_inner_ew_done_in_report(se_to_sw_done_report),
    .link_inner_ew_done_in_ready(se_to_sw_done_ready),
    .link_inner_ew_done_out_valid(sw_to_se_done_valid),
    .link_inner_ew_done_out_report(sw_to_se_done_report),
    .link_inner_ew_done_out_ready(sw_to_se_done_ready),
    .link_inner_ns_in_valid(nw_to_sw_valid),
    .link_inner_ns_in_flit(nw_to_sw_flit),
    .link_inner_ns_in_ready(nw_to_sw_ready),
    .link_inner_ns_out_valid(sw_to_nw_valid),
    .link_inner_ns_out_flit(sw_to_nw_flit),
    .link_inner_ns_out_ready(sw_to_nw_ready),
    .link_inner_ns_done_in_valid(nw_to_sw_done_valid),
    .link_inner_ns_done_in_report(nw_to_sw_done_report),
    .link_inner_ns_done_in_ready(nw_to_sw_done_ready),
    .link_inner_ns_done_out_valid(sw_to_nw_done_valid),
    .link_inner_ns_done_out_report(sw_to_nw_done_report),
    .link_inner_ns_done_out_ready(sw_to_nw_done_ready),
    .inject_valid(inject_valid),
    .inject_flit(inject_flit),
    .inject_ready(inject_ready),
    .done_out_valid(root_done_valid),
    .done_out_report(root_done_report),
    .done_out_ready(root_done_ready),
    .pe_read_en(pe_sw_read_en),
    .pe_read_addr(pe_sw_read_addr),
    .pe_read_data(pe_sw_read_data),
    .pe_bank_ready(pe_sw_bank_ready),
    .pe_bank_release(pe_sw_bank_release),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[7:0]),
    .scan_out(scan_out[7:0])
  );

  wml_tile u_tile_se (
    .clk(clk),
    .rst_n(core_rst_n),
    .tile_x({quad_x, 1'b1}),
    .tile_y({quad_y, 1'b0}),
    .link_outer_ns_in_valid(link_s1_in_valid),
    .link_outer_ns_in_flit(link_s1_in_flit),
    .link_outer_ns_in_ready(link_s1_in_ready),
    .link_outer_ns_out_valid(link_s1_out_valid),
    .link_outer_ns_out_flit(link_s1_out_flit),
    .link_outer_ns_out_ready(link_s1_out_ready),
    .link_outer_ns_done_in_valid(link_s1_done_in_valid),
    .link_outer_ns_done_in_report(link_s1_done_in_report),
    .link_outer_ns_done_in_ready(link_s1_done_in_ready),
    .link_outer_ns_done_out_valid(link_s1_done_out_valid),
    .link_outer_ns_done_out_report(link_s1_done_out_report),
    .link_outer_ns_done_out_ready(link_s1_done_out_ready),
    .link_outer_ew_in_valid(link_e1_in_valid),
    .link_outer_ew_in_flit(link_e1_in_flit),
    .link_outer_ew_in_ready(link_e1_in_ready),
    .link_outer_ew_out_valid(link_e1_out_valid),
    .link_outer_ew_out_flit(link_e1_out_flit),
    .link_outer_ew_out_ready(link_e1_out_ready),
    .link_outer_ew_done_in_valid(link_e1_done_in_valid),
    .link_outer_ew_done_in_report(link_e1_done_in_report),
    .link_outer_ew_done_in_ready(link_e1_done_in_ready),
    .link_outer_ew_done_out_valid(link_e1_done_out_valid),
    .link_outer_ew_done_out_report(link_e1_done_out_report),
    .link_outer_ew_done_out_ready(link_e1_done_out_ready),
    .link_inner_ew_in_valid(sw_to_se_valid),
    .link_inner_ew_in_flit(sw_to_se_flit),
    .link_inner_ew_in_ready(sw_to_se_ready),
    .link_inner_ew_out_valid(se_to_sw_valid),
    .link_inner_ew_out_flit(se_to_sw_flit),
    .link_inner_ew_out_ready(se_to_sw_ready),
    .link_inner_ew_done_in_valid(sw_to_se_done_valid),
    .link_inner_ew_done_in_report(sw_to_se_done_report),
    .link_inner_ew_done_in_ready(sw_to_se_done_ready),
    .link_inner_ew_done_out_valid(se_to_sw_done_valid),
    .link_inner_ew_done_out_report(se_to_sw_done_report),
    .link_inner_ew_done_out_ready(se_to_sw_done_ready),
    .link_inner_ns_in_valid(ne_to_se_valid),
    .link_inner_ns_in_flit(ne_to_se_flit),
    .link_inner_ns_in_ready(ne_to_se_ready),
    .link_inner_ns_out_valid(se_to_ne_valid),
    .link_inner_ns_out_flit(se_to_ne_flit),
    .link_inner_ns_out_ready(se_to_ne_ready),
    .link_inner_ns_done_in_valid(ne_to_se_done_valid),
    .link_inner_ns_done_in_report(ne_to_se_done_report),
    .link_inner_ns_done_in_ready(ne_to_se_done_ready),
    .link_inner_ns_done_out_valid(se_to_ne_done_valid),
    .link_inner_ns_done_out_report(se_to_ne_done_report),
    .link_inner_ns_done_out_ready(se_to_ne_done_ready),
    .inject_valid(1'b0),
    .inject_flit('0),
    .inject_ready(),
    .done_out_valid(),
    .done_out_report(),
    .done_out_ready(1'b1),
    .pe_read_en(pe_se_read_en),
    .pe_read_addr(pe_se_read_addr),
    .pe_read_data(pe_se_read_data),
    .pe_bank_ready(pe_se_bank_ready),
    .pe_bank_release(pe_se_bank_release),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[15:8]),
    .scan_out(scan_out[15:8])
  );

  wml_tile u_tile_nw (
    .clk(clk),
    .rst_n(core_rst_n),
    .tile_x({quad_x, 1'b0}),
    .tile_y({quad_y, 1'b1}),
    .link_outer_ns_in_valid(link_n0_in_valid),
    .link_outer_ns_in_flit(link_n0_in_flit),
    .link_outer_ns_in_ready(link_n0_in_ready),
    .link_outer_ns_out_valid(link_n0_out_valid),
    .link_outer_ns_out_flit(link_n0_out_flit),
    .link_outer_ns_out_ready(link_n0_out_ready),
    .link_outer_ns_done_in_valid(link_n0_done_in_valid),
    .link_outer_ns_done_in_report(link_n0_done_in_report),
    .link_outer_ns_done_in_ready(link_n0_done_in_ready),
    .link_outer_ns_done_out_valid(link_n0_done_out_valid),
    .link_outer_ns_done_out_report(link_n0_done_out_report),
    .link_outer_ns_done_out_ready(link_n0_done_out_ready),
    .link_outer_ew_in_valid(link_w0_in_valid),
    .link_outer_ew_in_flit(link_w0_in_flit),
    .link_outer_ew_in_ready(link_w0_in_ready),
    .link_outer_ew_out_valid(link_w0_out_valid),
    .link_outer_ew_out_flit(link_w0_out_flit),
    .link_outer_ew_out_ready(link_w0_out_ready),
    .link_outer_ew_done_in_valid(link_w0_done_in_valid),
    .link_outer_ew_done_in_report(link_w0_done_in_report),
    .link_outer_ew_done_in_ready(link_w0_done_in_ready),
    .link_outer_ew_done_out_valid(link_w0_done_out_valid),
    .link_outer_ew_done_out_report(link_w0_done_out_report),
    .link_outer_ew_done_out_ready(link_w0_done_out_ready),
    .link_inner_ew_in_valid(ne_to_nw_valid),
    .link_inner_ew_in_flit(ne_to_nw_flit),
    .link_inner_ew_in_ready(ne_to_nw_ready),
    .link_inner_ew_out_valid(nw_to_ne_valid),
    .link_inner_ew_out_flit(nw_to_ne_flit),
    .link_inner_ew_out_ready(nw_to_ne_ready),
    .link_inner_ew_done_in_valid(ne_to_nw_done_valid),
    .link_inner_ew_done_in_report(ne_to_nw_done_report),
    .link_inner_ew_done_in_ready(ne_to_nw_done_ready),
    .link_inner_ew_done_out_valid(nw_to_ne_done_valid),
    .link_inner_ew_done_out_report(nw_to_ne_done_report),
    .link_inner_ew_done_out_ready(nw_to_ne_done_ready),
    .link_inner_ns_in_valid(sw_to_nw_valid),
    .link_inner_ns_in_flit(sw_to_nw_flit),
    .link_inner_ns_in_ready(sw_to_nw_ready),
    .link_inner_ns_out_valid(nw_to_sw_valid),
    .link_inner_ns_out_flit(nw_to_sw_flit),
    .link_inner_ns_out_ready(nw_to_sw_ready),
    .link_inner_ns_done_in_valid(sw_to_nw_done_valid),
    .link_inner_ns_done_in_report(sw_to_nw_done_report),
    .link_inner_ns_done_in_ready(sw_to_nw_done_ready),
    .link_inner_ns_done_out_valid(nw_to_sw_done_valid),
    .link_inner_ns_done_out_report(nw_to_sw_done_report),
    .link_inner_ns_done_out_ready(nw_to_sw_done_ready),
    .inject_valid(1'b0),
    .inject_flit('0),
    .inject_ready(),
    .done_out_valid(),
    .done_out_report(),
    .done_out_ready(1'b1),
    .pe_read_en(pe_nw_read_en),
    .pe_read_addr(pe_nw_read_addr),
    .pe_read_data(pe_nw_read_data),
    .pe_bank_ready(pe_nw_bank_ready),
    .pe_bank_release(pe_nw_bank_release),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[23:16]),
    .scan_out(scan_out[23:16])
  );

  wml_tile u_tile_ne (
    .clk(clk),
    .rst_n(core_rst_n),
    .tile_x({quad_x, 1'b1}),
    .tile_y({quad_y, 1'b1}),
    .link_outer_ns_in_valid(link_n1_in_valid),
    .link_outer_ns_in_flit(link_n1_in_flit),
    .link_outer_ns_in_ready(link_n1_in_ready),
    .link_outer_ns_out_valid(link_n1_out_valid),
    .link_outer_ns_out_flit(link_n1_out_flit),
    .link_outer_ns_out_ready(link_n1_out_ready),
    .link_outer_ns_done_in_valid(link_n1_done_in_valid),
    .link_outer_ns_done_in_report(link_n1_done_in_report),
    .link_outer_ns_done_in_ready(link_n1_done_in_ready),
    .link_outer_ns_done_out_valid(link_n1_done_out_valid),
    .link_outer_ns_done_out_report(link_n1_done_out_report),
    .link_outer_ns_done_out_ready(link_n1_done_out_ready),
    .link_outer_ew_in_valid(link_e0_in_valid),
    .link_outer_ew_in_flit(link_e0_in_flit),
    .link_outer_ew_in_ready(link_e0_in_ready),
    .link_outer_ew_out_valid(link_e0_out_valid),
    .link_outer_ew_out_flit(link_e0_out_flit),
    .link_outer_ew_out_ready(link_e0_out_ready),
    .link_outer_ew_done_in_valid(link_e0_done_in_valid),
    .link_outer_ew_done_in_report(link_e0_done_in_report),
    .link_outer_ew_done_in_ready(link_e0_done_in_ready),
    .link_outer_ew_done_out_valid(link_e0_done_out_valid),
    .link_outer_ew_done_out_report(link_e0_done_out_report),
    .link_outer_ew_done_out_ready(link_e0_done_out_ready),
    .link_inner_ew_in_valid(nw_to_ne_valid),
    .link_inner_ew_in_flit(nw_to_ne_flit),
    .link_inner_ew_in_ready(nw_to_ne_ready),
    .link_inner_ew_out_valid(ne_to_nw_valid),
    .link_inner_ew_out_flit(ne_to_nw_flit),
    .link_inner_ew_out_ready(ne_to_nw_ready),
    .link_inner_ew_done_in_valid(nw_to_ne_done_valid),
    .link_inner_ew_done_in_report(nw_to_ne_done_report),
    .link_inner_ew_done_in_ready(nw_to_ne_done_ready),
    .link_inner_ew_done_out_valid(ne_to_nw_done_valid),
    .link_inner_ew_done_out_report(ne_to_nw_done_report),
    .link_inner_ew_done_out_ready(ne_to_nw_done_ready),
    .link_inner_ns_in_valid(se_to_ne_valid),
    .link_inner_ns_in_flit(se_to_ne_flit),
    .link_inner_ns_in_ready(se_to_ne_ready),
    .link_inner_ns_out_valid(ne_to_se_valid),
    .link_inner_ns_out_flit(ne_to_se_flit),
    .link_inner_ns_out_ready(ne_to_se_ready),
    .link_inner_ns_done_in_valid(se_to_ne_done_valid),
    .link_inner_ns_done_in_report(se_to_ne_done_report),
    .link_inner_ns_done_in_ready(se_to_ne_done_ready),
    .link_inner_ns_done_out_valid(ne_to_se_done_valid),
    .link_inner_ns_done_out_report(ne_to_se_done_report),
    .link_inner_ns_done_out_ready(ne_to_se_done_ready),
    .inject_valid(1'b0),
    .inject_flit('0),
    .inject_ready(),
    .done_out_valid(),
    .done_out_report(),
    .done_out_ready(1'b1),
    .pe_read_en(pe_ne_read_en),
    .pe_read_addr(pe_ne_read_addr),
    .pe_read_data(pe_ne_read_data),
    .pe_bank_ready(pe_ne_bank_ready),
    .pe_bank_release(pe_ne_bank_release),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[31:24]),
    .scan_out(scan_out[31:24])
  );

  // The top's own chains are stitched in the layout
  assign scan_out[35:32] = '0;

endmodule
