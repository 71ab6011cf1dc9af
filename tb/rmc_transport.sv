// Model of the NIC transport engine and pooled memory behind the controller's memory port.
package rmc_transport_pkg;

  import rmc_ref_pkg::*;

  typedef struct {
    int     id;
    int     beat;
    bit     ack;
    bit     err;
    bit     poisoned;
    data_t  data;
    longint due;
  } beat_t;

  typedef struct {
    bit     write;
    line_t  line;
    int     beats_left;
    bit     failed;
    bit     poisoned;
    bit     ack_error;
    data_t  line_data [4];
  } transaction_t;

  class rmc_transport;
    rmc_pool      pool;
    rmc_ref_model model;
    rmc_random    random;

    // SETTINGS
    int latency_min        = 20;
    int latency_max        = 60;
    int ack_latency_min    = 10;
    int ack_latency_max    = 40;
    int ready_percent      = 100;
    bit ready_forced_low   = 1'b0;
    bit hold_responses     = 1'b0;
    bit check_leases       = 1'b1;
    bit fail_fill[line_t];
    bit fail_fill_every_beat[line_t];      // a failing fill with mem_rsp_err on all four beats
    bit fail_writeback[line_t];
    bit hold_line[line_t];                 // responses for these lines wait until the entry is deleted

    // STATE
    transaction_t outstanding[int];
    beat_t        pending[$];
    bit           in_burst;
    int           burst_id;
    line_t        burst_line;
    int           burst_next;
    data_t        burst_data [4];

    // OUTPUTS
    bit           req_ready;
    bit           rsp_valid;
    beat_t        rsp;

    // RECORD
    int           errors;
    int           fills_outstanding [8];
    int           peak_fills [8];
    longint       fill_requests;
    longint       fill_beats;
    longint       writeback_beats;
    longint       writebacks_acknowledged;
    longint       first_fill_beat_cycle;
    longint       last_fill_beat_cycle;
    int           fill_errors_sent;
    int           writeback_errors_sent;
    int           poisoned_fills_sent;
    longint       failed_fill_cycle[line_t];
    line_t        last_writeback_line;

    function new(rmc_pool pool, rmc_ref_model model, rmc_random random);
      this.pool   = pool;
      this.model  = model;
      this.random = random;
      errors = 0;
      fill_errors_sent      = 0;
      writeback_errors_sent = 0;
      poisoned_fills_sent   = 0;
      writebacks_acknowledged = 0;
      last_writeback_line   = '0;
      clear_statistics();
      drop_state();
    endfunction

    function void report(longint cycle, string message);
      $display("CHECK FAIL cycle %0d: transport: %s", cycle, message);
      errors++;
    endfunction

    function void clear_statistics();
      for (int s = 0; s < 8; s++)
        peak_fills[s] = fills_outstanding[s];
      fill_requests         = 0;
      fill_beats            = 0;
      writeback_beats       = 0;
      first_fill_beat_cycle = -1;
      last_fill_beat_cycle  = -1;
    endfunction

    // The transport is reset with rst_n and forgets every transfer it held for this port.
    function void drop_state();
      outstanding.delete();
      pending.delete();
      in_burst   = 1'b0;
      burst_id   = 0;
      burst_line = '0;
      burst_next = 0;
      req_ready  = 1'b0;
      rsp_valid  = 1'b0;
      rsp        = '{default: 0};
      hold_responses = 1'b0;
      hold_line.delete();
      for (int s = 0; s < 8; s++)
        fills_outstanding[s] = 0;
    endfunction

    function int busy_transactions();
      return outstanding.size();
    endfunction

    function bit line_busy(line_t line);
      foreach (outstanding[id])
        if (outstanding[id].line == line)
          return 1'b1;
      return 1'b0;
    endfunction

    // Fills still outstanding when the rail is lost are answered only after release(), with an error and poison data.
    function void hold();
      hold_responses = 1'b1;
      foreach (pending[i])
        if (!pending[i].ack)
          pending[i].poisoned = 1'b1;
      foreach (outstanding[id])
        if (!outstanding[id].write)
          outstanding[id].poisoned = 1'b1;
    endfunction

    function void release_held();
      hold_responses = 1'b0;
    endfunction

    // ONE CLOCK EDGE
    function void step(longint cycle, bit rst_n,
                       bit req_valid, bit req_write, line_t req_line, logic [7:0] req_id,
                       logic [1:0] req_beat, data_t req_wdata, bit rsp_ready);
      if (!rst_n) begin
        drop_state();
        return;
      end

      if (rsp_valid && rsp_ready)
        complete_response(cycle);

      if (req_valid && req_ready)
        take_request(cycle, req_write, req_line, int'(req_id), int'(req_beat), req_wdata);

      if (!rsp_valid)
        choose_response(cycle);

      req_ready = !ready_forced_low && random.chance(ready_percent);
    endfunction

    function void take_request(longint cycle, bit write, line_t line, int id, int beat, data_t wdata);
      if (id[7:5] != 3'(slice_of(line)))
        report(cycle, $sformatf("ID 0x%02h does not carry slice %0d of line 0x%08h", id, slice_of(line), line));
      if (check_leases && !model.memory_legal(line, cycle))
        report(cycle, $sformatf("%s for line 0x%08h, which lies in no current lease",
                                write ? "writeback" : "fill", line));

      if (!write) begin
        if (in_burst)
          report(cycle, $sformatf("fill of line 0x%08h inside the writeback burst of ID 0x%02h", line, burst_id));
        if (beat != 0)
          report(cycle, $sformatf("fill of line 0x%08h with beat %0d", line, beat));
        if (wdata !== '0)
          report(cycle, $sformatf("fill of line 0x%08h with nonzero data %032h", line, wdata));
        if (outstanding.exists(id))
          report(cycle, $sformatf("ID 0x%02h reused while outstanding", id));
        if (line_busy(line))
          report(cycle, $sformatf("fill of line 0x%08h while a transaction for the line is outstanding", line));
        start_fill(cycle, line, id);
        return;
      end

      writeback_beats++;
      if (!in_burst) begin
        if (beat != 0)
          report(cycle, $sformatf("writeback of line 0x%08h starts at beat %0d", line, beat));
        if (outstanding.exists(id))
          report(cycle, $sformatf("ID 0x%02h reused while outstanding", id));
        if (line_busy(line))
          report(cycle, $sformatf("writeback of line 0x%08h while a transaction for the line is outstanding", line));
        if (!model.writeback_legal(line, cycle))
          report(cycle, $sformatf("writeback of line 0x%08h, which no write has changed since its last fill or writeback", line));
        in_burst   = 1'b1;
        burst_id   = id;
        burst_line = line;
        burst_next = 0;
      end else if (id != burst_id || line != burst_line || beat != burst_next) begin
        report(cycle, $sformatf("writeback burst broken: expected ID 0x%02h line 0x%08h beat %0d, got ID 0x%02h line 0x%08h beat %0d",
                                burst_id, burst_line, burst_next, id, line, beat));
      end
      burst_data[burst_next % 4] = wdata;
      burst_next++;
      if (burst_next == 4) begin
        finish_writeback(cycle);
        in_burst = 1'b0;
      end
    endfunction

    function void start_fill(longint cycle, line_t line, int id);
      transaction_t transaction;
      longint due;
      int error_beat;
      bit failing;
      bit every_beat;

      failing    = fail_fill.exists(line);
      every_beat = fail_fill_every_beat.exists(line);
      if (failing)
        fail_fill.delete(line);
      if (every_beat)
        fail_fill_every_beat.delete(line);
      error_beat = failing ? random.range(0, 3) : -1;

      transaction.write      = 1'b0;
      transaction.line       = line;
      transaction.beats_left = 4;
      transaction.failed     = 1'b0;
      transaction.poisoned   = hold_responses;
      transaction.ack_error  = 1'b0;
      outstanding[id] = transaction;

      fill_requests++;
      fills_outstanding[slice_of(line)]++;
      if (fills_outstanding[slice_of(line)] > peak_fills[slice_of(line)])
        peak_fills[slice_of(line)] = fills_outstanding[slice_of(line)];

      due = cycle + random.range(latency_min, latency_max);
      for (int b = 0; b < 4; b++) begin
        beat_t response;
        response.id       = id;
        response.beat     = b;
        response.ack      = 1'b0;
        response.err      = (b == error_beat) || every_beat;
        response.poisoned = hold_responses;
        response.data     = response.err ? {4{32'hDEAD_F111}} : pool.read(make_sector(line, b));
        response.due      = due + random.range(0, 6);
        pending.push_back(response);
      end
    endfunction

    function void finish_writeback(longint cycle);
      transaction_t transaction;
      beat_t response;
      transaction.write      = 1'b1;
      transaction.line       = burst_line;
      transaction.beats_left = 1;
      transaction.failed     = 1'b0;
      transaction.poisoned   = 1'b0;
      transaction.ack_error  = fail_writeback.exists(burst_line);
      if (transaction.ack_error)
        fail_writeback.delete(burst_line);
      for (int b = 0; b < 4; b++)
        transaction.line_data[b] = burst_data[b];
      outstanding[burst_id] = transaction;
      last_writeback_line  = burst_line;

      response.id       = burst_id;
      response.beat     = 0;
      response.ack      = 1'b1;
      response.err      = transaction.ack_error;
      response.poisoned = 1'b0;
      response.data     = '0;
      response.due      = cycle + random.range(ack_latency_min, ack_latency_max);
      pending.push_back(response);
    endfunction

    // Beats that are due go out in random order, so fills interleave and their beats arrive out of order.
    function void choose_response(longint cycle);
      int candidates[$];
      int pick;
      if (hold_responses)
        return;
      foreach (pending[i])
        if (pending[i].due <= cycle && !(outstanding.exists(pending[i].id) && hold_line.exists(outstanding[pending[i].id].line)))
          candidates.push_back(i);
      if (candidates.size() == 0)
        return;
      pick = candidates[random.range(0, candidates.size() - 1)];
      rsp = pending[pick];
      if (rsp.poisoned && !rsp.ack) begin
        rsp.err  = 1'b1;
        rsp.data = {4{32'hBAD0_DA7A}};
      end
      pending.delete(pick);
      rsp_valid = 1'b1;
    endfunction

    // Write data reaches the pool when its acknowledgement is delivered.
    function void complete_response(longint cycle);
      transaction_t transaction;
      rsp_valid = 1'b0;
      if (!outstanding.exists(rsp.id))
        return;
      transaction = outstanding[rsp.id];

      if (rsp.ack) begin
        if (rsp.err) begin
          writeback_errors_sent++;
          model.lose_line(transaction.line);
        end else begin
          for (int b = 0; b < 4; b++)
            pool.write(make_sector(transaction.line, b), transaction.line_data[b]);
        end
        writebacks_acknowledged++;
        outstanding.delete(rsp.id);
        return;
      end

      fill_beats++;
      if (first_fill_beat_cycle < 0)
        first_fill_beat_cycle = cycle;
      last_fill_beat_cycle = cycle;
      if (rsp.err)
        transaction.failed = 1'b1;
      transaction.beats_left--;
      outstanding[rsp.id] = transaction;
      if (transaction.beats_left == 0) begin
        fills_outstanding[slice_of(transaction.line)]--;
        if (transaction.poisoned)
          poisoned_fills_sent++;
        else if (transaction.failed) begin
          fill_errors_sent++;
          failed_fill_cycle[transaction.line] = cycle;
        end
        outstanding.delete(rsp.id);
      end
    endfunction
  endclass

endpackage
