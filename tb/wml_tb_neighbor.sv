`timescale 1ns/1ps

// Neighbor quad behind one outer link: mesh and done sources into the quad, sinks out of it.
module wml_tb_neighbor #(
  parameter int LINK = 0
) (
  input  logic clk,
  input  logic rst_n,

  output logic in_valid,
  output logic [256:0] in_flit,
  input  logic in_ready,

  input  logic out_valid,
  input  logic [256:0] out_flit,
  output logic out_ready,

  output logic done_in_valid,
  output logic [12:0] done_in_report,
  input  logic done_in_ready,

  input  logic done_out_valid,
  input  logic [12:0] done_out_report,
  output logic done_out_ready
);

  import wml_tb_pkg::*;

  string name = scoreboard::link_name(LINK);
  longint cycle = 0;
  int unsigned random_state = 1;
  bit started = 0;                        // outputs held idle until the first reset

  // next output values
  logic in_valid_next = 1'b0;
  logic [256:0] in_flit_next = '0;
  logic out_ready_next = 1'b0;
  logic done_in_valid_next = 1'b0;
  logic [12:0] done_in_report_next = '0;
  logic done_out_ready_next = 1'b0;

  // mesh source
  packet_t send_packet = '0;
  bit sending = 0;
  int send_index = -1;                    // -1 for the head

  // mesh sink
  packet_t receive_packet = '0;
  bit receiving = 0;
  bit discarding = 0;
  int receive_index = 0;
  bit out_waiting = 0;
  logic [256:0] out_waiting_flit = '0;

  // done sink
  bit done_waiting = 0;
  logic [12:0] done_waiting_report = '0;

  initial begin
    int run_seed;
    run_seed = 1;
    void'($value$plusargs("seed=%d", run_seed));
    random_state = 32'h9E3779B9 ^ (32'(run_seed) * 32'h01000193) ^ (32'(LINK) << 20);
  end

  always @(negedge rst_n)
    started <= 1'b1;

  function automatic void fail(string message);
    scoreboard::fail(message);
  endfunction

  // Draws from this model's own random sequence.
  function automatic int unsigned draw();
    random_state = scoreboard::next_random(random_state);
    return random_state;
  endfunction

  function automatic bit chance(int percent);
    return (draw() % 100) < 32'(percent);
  endfunction

  function automatic logic [256:0] source_flit(int index);
    if (index < 0)
      return {send_packet.data_flits == 0, send_packet.head};
    return {index == int'(send_packet.data_flits) - 1, scoreboard::flit_data(send_packet, index)};
  endfunction

  function automatic void take_flit(logic [256:0] flit);
    int index;
    logic [255:0] expected_data;
    if (!receiving && !discarding) begin
      index = -1;
      foreach (link_out_expected[LINK][i])
        if (index < 0 && link_out_expected[LINK][i].head == flit[255:0])
          index = i;
      if (index < 0) begin
        fail($sformatf("link %s: unexpected head %h", name, flit[63:0]));
        discarding = !flit[256];
      end else begin
        receive_packet = link_out_expected[LINK][index];
        link_out_expected[LINK].delete(index);
        receive_index = 0;

        // A packet without data flits is its head alone, with last set.
        if (flit[256] != (receive_packet.data_flits == 0))
          fail($sformatf("link %s: packet %0d head has last %0d", name, receive_packet.id,
                         flit[256]));
        receiving = !flit[256];
        if (flit[256]) begin
          packets_seen++;
          scoreboard::packet_left(receive_packet.id);
        end
      end
    end else if (discarding) begin
      discarding = !flit[256];
    end else begin
      expected_data = scoreboard::flit_data(receive_packet, receive_index);
      if (receive_index >= int'(receive_packet.data_flits))
        fail($sformatf("link %s: packet %0d has too many flits", name,
                       receive_packet.id));
      else if (flit[255:0] != expected_data)
        fail($sformatf("link %s: packet %0d data flit %0d is %h, expected %h", name,
                       receive_packet.id, receive_index, flit[63:0], expected_data[63:0]));
      if (flit[256] != (receive_index == int'(receive_packet.data_flits) - 1))
        fail($sformatf("link %s: packet %0d data flit %0d has last %0d", name,
                       receive_packet.id, receive_index, flit[256]));
      receive_index++;
      if (flit[256]) begin
        receiving = 0;
        packets_seen++;
        scoreboard::packet_left(receive_packet.id);
      end
    end
  endfunction

  function automatic void take_report(logic [12:0] report);
    int index;
    index = -1;
    foreach (done_out_expected[LINK][i])
      if (index < 0 && done_out_expected[LINK][i] == report)
        index = i;
    if (index < 0)
      fail($sformatf("done %s: unexpected report %h", name, report));
    else if (done_ordered[LINK] && index > 0)
      fail($sformatf("done %s: report %h out of order, expected %h first", name, report,
                     done_out_expected[LINK][0]));
    if (index >= 0)
      done_out_expected[LINK].delete(index);
    report_cycle[report] = cycle;
    reports_seen++;
  endfunction

  always @(posedge clk)
    cycle <= cycle + 1;

  // MESH SOURCE
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n || !started) begin
      in_valid_next = 1'b0;
      in_flit_next = '0;
      sending = 0;
      sending_id[LINK] = -1;
    end else begin
      if (in_valid && in_ready) begin
        send_index++;
        if (send_index >= int'(send_packet.data_flits)) begin
          sending = 0;
          sending_id[LINK] = -1;
          packets_sent++;
        end
      end
      if (!sending && link_in_pending[LINK].size() > 0) begin
        send_packet = link_in_pending[LINK].pop_front();
        sending = 1;
        sending_id[LINK] = int'(send_packet.id);
        send_index = -1;
      end
      if (!in_valid || in_ready) begin
        in_valid_next = sending && !source_hold[LINK] && !chance(source_gap_percent);
        if (in_valid_next)
          in_flit_next = source_flit(send_index);
      end
    end
  end

  // MESH SINK
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n || !started) begin
      out_ready_next = 1'b0;
      receiving = 0;
      discarding = 0;
      out_waiting = 0;
    end else begin
      if (out_waiting && (!out_valid || out_flit != out_waiting_flit))
        fail($sformatf("link %s: flit withdrawn or changed before ready", name));
      if (out_valid && out_ready)
        take_flit(out_flit);
      out_waiting = out_valid && !out_ready;
      out_waiting_flit = out_flit;
      out_ready_next = !chance(sink_stall_percent);
    end
  end

  // DONE SOURCE
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n || !started) begin
      done_in_valid_next = 1'b0;
      done_in_report_next = '0;
    end else begin
      if (done_in_valid && done_in_ready) begin
        void'(done_in_pending[LINK].pop_front());
        reports_sent++;
      end
      if (!done_in_valid || done_in_ready) begin
        done_in_valid_next = done_in_pending[LINK].size() > 0 && !chance(done_gap_percent);
        if (done_in_valid_next)
          done_in_report_next = done_in_pending[LINK][0];
      end
    end
  end

  // DONE SINK
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n || !started) begin
      done_out_ready_next = 1'b0;
      done_waiting = 0;
    end else begin
      if (done_waiting && (!done_out_valid || done_out_report != done_waiting_report))
        fail($sformatf("done %s: report withdrawn or changed before ready", name));
      if (done_out_valid && done_out_ready)
        take_report(done_out_report);
      done_waiting = done_out_valid && !done_out_ready;
      done_waiting_report = done_out_report;
      done_out_ready_next = !chance(done_stall_percent) && !done_hold[LINK];
    end
  end

  // Outputs change at the falling edge, clear of the sampling edge, from the values that the
  // rising-edge logic chose.
  always @(negedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid = 1'b0;
      in_flit = '0;
      out_ready = 1'b0;
      done_in_valid = 1'b0;
      done_in_report = '0;
      done_out_ready = 1'b0;
    end else begin
      in_valid = in_valid_next;
      in_flit = in_flit_next;
      out_ready = out_ready_next;
      done_in_valid = done_in_valid_next;
      done_in_report = done_in_report_next;
      done_out_ready = done_out_ready_next;
    end
  end

endmodule
