`timescale 1ns/1ps

module index_range_tb;

  localparam int SLOTS = 768;
  localparam int RESET_CYCLES = 8;
  localparam int READY_TIMEOUT_CYCLES = 400;
  localparam int ACK_TIMEOUT_CYCLES = 100;
  localparam int DRAIN_TRIES = 40;
  localparam int IDLE_CYCLES = 300;
  localparam int STREAM_CHUNK = 600;
  localparam int LIMIT = 5;
  localparam int LATENCY_GOAL = 10;
  localparam int WATCHDOG_CYCLES = 60000;
  localparam int REPORTED = 10;
  localparam int CONFLICT_UPDATES = 2400;
  localparam int CONFLICT_RUN = 48;
  localparam int LEAST_TRAFFIC_READS = 50;
  localparam real SAME_STEP_NS = 0.0005;

  localparam logic [15:0] A_CONTROL = 16'h0000;
  localparam logic [15:0] A_CREDIT_LIMIT = 16'h0004;
  localparam logic [15:0] A_STATUS = 16'h0008;
  localparam logic [15:0] A_UPD_ACCEPTED = 16'h0010;
  localparam logic [15:0] A_UPD_CONFLATED = 16'h0014;
  localparam logic [15:0] A_REC_SENT = 16'h0018;
  localparam logic [15:0] A_CREDIT_ERRORS = 16'h001C;
  localparam logic [15:0] A_INDEX_ERRORS = 16'h0020;

  logic         clk = 1'b0;
  logic         clk_reg = 1'b0;
  logic         rst_n = 1'b0;
  logic         rst_reg_n = 1'b0;
  logic         upd_valid = 1'b0;
  logic [9:0]   upd_index = '0;
  logic [15:0]  upd_mask = '0;
  logic [511:0] upd_data = '0;
  logic         crd_return = 1'b0;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [15:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;

  wire  [7:0]   scan_out;
  wire          upd_ready;
  wire          rec_valid;
  wire  [9:0]   rec_index;
  wire  [511:0] rec_data;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;

  tern_cfl #(
    .SLOTS(SLOTS)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .clk_reg(clk_reg),
    .rst_reg_n(rst_reg_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out),
    .upd_valid(upd_valid),
    .upd_ready(upd_ready),
    .upd_index(upd_index),
    .upd_mask(upd_mask),
    .upd_data(upd_data),
    .rec_valid(rec_valid),
    .rec_index(rec_index),
    .rec_data(rec_data),
    .crd_return(crd_return),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata)
  );

  // clocks
  real period_ns = 0.9697;
  real quarter_ns;
  int unsigned cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    quarter_ns = period_ns / 4.0;
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns / 2.0) clk = 1'b0;
    end
  end

  initial begin
    #(1.3719);
    forever begin
      #2.5 clk_reg = !clk_reg;
    end
  end

  // rise_time[n] is the time of the edge after which cycle is n
  real rise_time [$] = '{0.0};

  always @(posedge clk) begin
    cycle <= cycle + 1;
    rise_time.push_back($realtime);
  end

  // problems
  int    problems = 0;
  string first_problem = "";

  function automatic void problem(string text);
    if (problems == 0) begin
      first_problem = text;
    end
    if (problems < REPORTED) begin
      $display("index range: cycle %0d: %s", cycle, text);
    end
    problems++;
  endfunction

  function automatic int unsigned rnd(int unsigned n);
    return $urandom_range(n - 1, 0);
  endfunction

  function automatic logic [511:0] noise();
    logic [511:0] value;
    for (int w = 0; w < 16; w++) begin
      value[32*w +: 32] = $urandom;
    end
    return value;
  endfunction

  // reference model
  typedef struct packed {
    logic [9:0]   index;
    logic [15:0]  mask;
    logic [511:0] data;
  } update_t;

  logic [511:0] image [SLOTS];
  logic [511:0] history [SLOTS][$];
  int unsigned  accept_order [SLOTS][$];
  int unsigned  accept_edge [SLOTS][$];
  int unsigned  sent_count [SLOTS];

  int unsigned transfers = 0;
  int unsigned out_of_range = 0;
  int unsigned transfer_edge [$];
  int unsigned error_edge [$];
  int unsigned edge_hits [3] = '{0, 0, 0};
  int unsigned records = 0;
  int unsigned last_dirtying = 0;
  int unsigned latency_worst = 0;
  bit          latency_watch = 1'b0;

  initial begin
    for (int s = 0; s < SLOTS; s++) begin
      image[s] = '0;
      sent_count[s] = 0;
    end
  end

  function automatic logic [511:0] merged(logic [511:0] old, logic [15:0] mask, logic [511:0] data);
    logic [511:0] result;
    result = old;
    for (int w = 0; w < 16; w++) begin
      if (mask[w]) begin
        result[32*w +: 32] = data[32*w +: 32];
      end
    end
    result[111:96] = old[111:96] + 16'd1;
    return result;
  endfunction

  function automatic void accept(update_t update);
    int index;

    transfers++;
    transfer_edge.push_back(cycle + 1);
    index = int'(update.index);
    edge_hits[0] += (index == SLOTS - 1);
    edge_hits[1] += (index == SLOTS);
    edge_hits[2] += (index == 1023);
    if (index >= SLOTS) begin
      out_of_range++;
      error_edge.push_back(cycle + 1);
      return;
    end

    image[index] = merged(image[index], update.mask, update.data);
    history[index].push_back(image[index]);
    accept_order[index].push_back(transfers);
    accept_edge[index].push_back(cycle + 1);
  endfunction

  // the record with count c carries the image after the c-th merge
  function automatic void take_record(logic [9:0] index, logic [511:0] data);
    int          slot;
    int unsigned count;
    int unsigned dirtying;
    int unsigned latency;

    slot = int'(index);
    if (slot >= SLOTS) begin
      problem($sformatf("record with index %0d, at or above SLOTS", slot));
      return;
    end

    count = data[111:96];
    if (count <= sent_count[slot] || count > history[slot].size()) begin
      problem($sformatf("record of slot %0d has count %0d after %0d merges and a record with count %0d",
                        slot, count, history[slot].size(), sent_count[slot]));
      return;
    end
    if (data !== history[slot][count - 1]) begin
      problem($sformatf("record of slot %0d with count %0d differs from the merged image", slot, count));
    end

    dirtying = accept_order[slot][sent_count[slot]];
    if (dirtying <= last_dirtying) begin
      problem($sformatf("record of slot %0d leaves ahead of a record dirtied earlier", slot));
    end
    last_dirtying = dirtying;

    latency = cycle - accept_edge[slot][sent_count[slot]];
    if (latency_watch && latency > latency_worst) begin
      latency_worst = latency;
    end
    sent_count[slot] = count;
  endfunction

  // update driver
  // Idle cycles carry random values on upd_index, upd_mask and upd_data,
  // since the port registers load whenever upd_ready is high.
  update_t queued [$];
  int      gap_percent = 0;
  int      stalled_cycles = 0;
  bit      quiet = 1'b0;
  int      quiet_cycles = 0;
  int      quiet_high = 0;
  int      quiet_records = 0;

  initial begin
    bit taken;

    forever begin
      @(negedge clk);
      taken = upd_valid && upd_ready === 1'b1;
      if (taken) begin
        accept('{upd_index, upd_mask, upd_data});
      end
      stalled_cycles += upd_valid && upd_ready !== 1'b1 && rst_n;
      if (quiet && !upd_valid && upd_ready === 1'b1) begin
        quiet_cycles++;
        quiet_high += (upd_index >= 10'(SLOTS));
      end

      @(posedge clk);
      #(quarter_ns);
      if (taken || !upd_valid) begin
        if (queued.size() > 0 && rnd(100) >= gap_percent) begin
          update_t next;
          next = queued.pop_front();
          upd_valid = 1'b1;
          upd_index = next.index;
          upd_mask = next.mask;
          upd_data = next.data;
        end else begin
          upd_valid = 1'b0;
          upd_index = rnd(2) ? 10'(SLOTS + rnd(1024 - SLOTS)) : 10'(rnd(1024));
          upd_mask = $urandom;
          upd_data = noise();
        end
      end
    end
  end

  // records and credit
  // Credits come back at random unless held, and never more than are owed,
  // so no return finds OUTSTANDING at 0.
  int owed = 0;
  int limit = 0;
  bit hold_credit = 1'b0;

  always @(negedge clk) begin
    if (rec_valid === 1'b1) begin
      records++;
      owed++;
      quiet_records += quiet;
      take_record(rec_index, rec_data);
      if (owed > limit) begin
        problem($sformatf("%0d records unreturned with LIMIT %0d", owed, limit));
      end
    end else if (rec_valid !== 1'b0 && rst_n) begin
      problem("rec_valid is unknown");
    end

    crd_return = 1'b0;
    if (!hold_credit && owed > 0 && rnd(100) < 60) begin
      crd_return = 1'b1;
      owed--;
    end
  end

  // register port, four-phase
  // pass_time is the time of R + 1, the clk_reg edge after the one that
  // first samples reg_req high
  task automatic access(logic write, logic [15:0] addr, logic [31:0] value, output logic [31:0] data,
                        output real pass_time);
    int waited;

    data = 'x;
    @(negedge clk_reg);
    reg_write = write;
    reg_addr = addr;
    reg_wdata = value;
    reg_req = 1'b1;
    @(posedge clk_reg);
    @(posedge clk_reg);
    pass_time = $realtime;
    waited = 0;
    do begin
      @(negedge clk_reg);
      waited++;
    end while (reg_ack !== 1'b1 && waited < ACK_TIMEOUT_CYCLES);
    data = reg_rdata;
    reg_req = 1'b0;
    if (waited >= ACK_TIMEOUT_CYCLES) begin
      problem($sformatf("no acknowledge at address %h", addr));
      return;
    end

    waited = 0;
    do begin
      @(negedge clk_reg);
      waited++;
    end while (reg_ack !== 1'b0 && waited < ACK_TIMEOUT_CYCLES);
    if (waited >= ACK_TIMEOUT_CYCLES) begin
      problem($sformatf("reg_ack stays high at address %h", addr));
    end
  endtask

  task automatic write_register(logic [15:0] addr, logic [31:0] value);
    logic [31:0] ignored;
    real         pass_time;
    access(1'b1, addr, value, ignored, pass_time);
  endtask

  task automatic read_register(logic [15:0] addr, output logic [31:0] value);
    real pass_time;
    access(1'b0, addr, '0, value, pass_time);
  endtask

  // counters during traffic
  int  exact_reads = 0;
  int  clk_edge_reads = 0;
  int  close_reads = 0;
  real nearest_ns = 1.0e9;

  function automatic int unsigned through(int unsigned edges [$], int unsigned last);
    int unsigned later = 0;
    for (int i = edges.size() - 1; i >= 0 && edges[i] > last; i--) begin
      later++;
    end
    return edges.size() - later;
  endfunction

  // The synchronizer takes a request on the first two clk edges after R + 1
  // and the access edge is the third. A counter counts an update on the edge
  // after its transfer, so the read includes the transfers up to the first
  // of those edges. RTL flops have no setup or hold window, so only an R + 1
  // on the time step of a clk edge leaves the access edge open, and such a
  // read may match either the synchronizer taking it there or one edge later.
  task automatic traffic_read(logic [15:0] addr);
    logic [31:0] value;
    real         pass_time;
    int unsigned first;
    int unsigned expected;
    int unsigned later;
    int unsigned earlier;
    string       name;
    string       counted;

    access(1'b0, addr, '0, value, pass_time);

    // first clk edge at or after R + 1
    first = rise_time.size() - 1;
    while (rise_time[first - 1] > pass_time - SAME_STEP_NS) begin
      first--;
    end

    if (addr == A_INDEX_ERRORS) begin
      name = "INDEX_ERRORS";
      counted = $sformatf("transfers at or above %0d", SLOTS);
      expected = through(error_edge, first);
      later = through(error_edge, first + 1);
      earlier = through(error_edge, first - 3);
    end else begin
      name = "UPD_ACCEPTED";
      counted = "transfers";
      expected = through(transfer_edge, first);
      later = through(transfer_edge, first + 1);
      earlier = expected;
    end

    if (rise_time[first] < pass_time + SAME_STEP_NS) begin
      clk_edge_reads++;
      if (value !== expected && value !== later) begin
        problem($sformatf("%s reads %0d with R + 1 on clk edge %0d, %0d or %0d %s before",
                          name, value, first, expected, later, counted));
      end
      return;
    end

    if (rise_time[first] - pass_time < nearest_ns) begin
      nearest_ns = rise_time[first] - pass_time;
    end
    if (value !== expected) begin
      problem($sformatf("%s reads %0d at access edge %0d, %0d %s through edge %0d",
                        name, value, first + 2, expected, counted, first));
    end
    exact_reads++;
    close_reads += (earlier != expected);
  endtask

  // counters against the model at idle
  int audits = 0;

  task automatic audit(string label, int depth);
    logic [31:0] status;
    logic [31:0] accepted;
    logic [31:0] conflated;
    logic [31:0] sent;
    logic [31:0] credit_errors;
    logic [31:0] index_errors;

    read_register(A_STATUS, status);
    read_register(A_UPD_ACCEPTED, accepted);
    read_register(A_UPD_CONFLATED, conflated);
    read_register(A_REC_SENT, sent);
    read_register(A_CREDIT_ERRORS, credit_errors);
    read_register(A_INDEX_ERRORS, index_errors);

    if (accepted !== transfers) begin
      problem($sformatf("UPD_ACCEPTED reads %0d, %0d transfers (%s)", accepted, transfers, label));
    end
    if (index_errors !== out_of_range) begin
      problem($sformatf("INDEX_ERRORS reads %0d, %0d transfers at or above %0d (%s)",
                        index_errors, out_of_range, SLOTS, label));
    end
    if (sent !== records) begin
      problem($sformatf("REC_SENT reads %0d, %0d records seen (%s)", sent, records, label));
    end
    if (credit_errors !== 0) begin
      problem($sformatf("CREDIT_ERRORS reads %0d (%s)", credit_errors, label));
    end
    if (status[0] !== 1'b1 || status[15:8] !== 8'd0) begin
      problem($sformatf("STATUS reads %h, INIT_DONE 1 and OUTSTANDING 0 expected (%s)", status, label));
    end
    if (status[26:16] !== 11'(depth) || status[1] !== (depth == 0)) begin
      problem($sformatf("LIST_DEPTH reads %0d and LIST_EMPTY %b, %0d slots owed (%s)",
                        status[26:16], status[1], depth, label));
    end
    if (accepted - conflated - index_errors - sent !== 32'(status[26:16])) begin
      problem($sformatf("UPD_ACCEPTED %0d - UPD_CONFLATED %0d - INDEX_ERRORS %0d - REC_SENT %0d is not LIST_DEPTH %0d (%s)",
                        accepted, conflated, index_errors, sent, status[26:16], label));
    end

    // no merge is lost
    if (depth == 0) begin
      for (int s = 0; s < SLOTS; s++) begin
        if (sent_count[s] != history[s].size()) begin
          problem($sformatf("slot %0d has %0d merges and its last record count %0d (%s)",
                            s, history[s].size(), sent_count[s], label));
        end
      end
    end
    audits++;
  endtask

  // wait until the block has sent every record and has its credits back
  task automatic drain(string label);
    logic [31:0] status;

    wait (queued.size() == 0 && !upd_valid);
    hold_credit = 1'b0;
    for (int t = 0; t < DRAIN_TRIES; t++) begin
      repeat (50) @(posedge clk);
      read_register(A_STATUS, status);
      if (status[1] === 1'b1 && status[15:8] === 8'd0 && status[26:16] === 11'd0 && owed == 0) begin
        return;
      end
    end
    problem($sformatf("the block does not drain, STATUS reads %h with %0d credits owed (%s)", status, owed, label));
  endtask

  // random values on the idle port move no counter and send no record
  task automatic idle_port(string label);
    audit({label, ", before"}, 0);
    quiet = 1'b1;
    repeat (IDLE_CYCLES) @(posedge clk);
    audit({label, ", after"}, 0);
    quiet = 1'b0;
  endtask

  function automatic update_t random_update();
    update_t update;
    int      pick;
    int      hot [10] = '{0, 1, 255, 256, 511, 512, 766, 767, 768, 1023};

    pick = rnd(100);
    if (pick < 30) begin
      update.index = 10'(hot[rnd(10)]);
    end else if (pick < 50) begin
      update.index = 10'(SLOTS + rnd(1024 - SLOTS));
    end else begin
      update.index = 10'(rnd(SLOTS));
    end
    update.mask = rnd(8) == 0 ? 16'hffff : 16'($urandom);
    update.data = noise();
    return update;
  endfunction

  task automatic stream(int count, int gaps);
    gap_percent = gaps;
    for (int i = 0; i < count; i++) begin
      queued.push_back(random_update());
    end
  endtask

  // Groups of two updates to one bank and one at or above SLOTS keep the
  // head waiting on the bank's writes with the dropped update behind it.
  task automatic conflict_stream(int count);
    update_t update;
    int      bank;

    gap_percent = 0;
    for (int i = 0; i < count; i++) begin
      if (i % CONFLICT_RUN == 0) begin
        bank = rnd(SLOTS / 256);
      end
      update = random_update();
      if (i % 3 == 2) begin
        update.index = 10'(SLOTS + rnd(1024 - SLOTS));
      end else begin
        update.index = 10'(bank * 256 + rnd(256));
      end
      queued.push_back(update);
    end
  endtask

  task automatic send(int index);
    queued.push_back('{10'(index), 16'($urandom), noise()});
  endtask

  // watchdog
  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $error("index range: watchdog after %0d cycles", WATCHDOG_CYCLES);
    $display("summary: FAIL, watchdog after %0d cycles, %0d problems", WATCHDOG_CYCLES, problems);
    $finish;
  end

  int unsigned backlog_start;
  int          latency_rows [2] = '{0, 255};
  int          waited;

  initial begin
    // both resets, then the initialization sweep
    repeat (RESET_CYCLES) @(negedge clk_reg);
    rst_reg_n = 1'b1;
    @(posedge clk);
    #(quarter_ns);
    rst_n = 1'b1;
    waited = 0;
    while (upd_ready !== 1'b1 && waited < READY_TIMEOUT_CYCLES) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= READY_TIMEOUT_CYCLES) begin
      problem("upd_ready does not rise after the sweep");
    end

    audit("after reset", 0);
    write_register(A_CREDIT_LIMIT, LIMIT);
    limit = LIMIT;
    write_register(A_CONTROL, 32'h3);
    idle_port("idle after reset");

    // random stream with gaps, counters read throughout
    stream(STREAM_CHUNK, 30);
    while (queued.size() >= 50) begin
      traffic_read(A_UPD_ACCEPTED);
      traffic_read(A_INDEX_ERRORS);
    end

    // saturated, with credit held back
    stream(STREAM_CHUNK, 0);
    hold_credit = 1'b1;
    repeat (400) @(posedge clk);
    hold_credit = 1'b0;
    wait (queued.size() < 50);

    // emit off, then the update port off
    stream(STREAM_CHUNK, 10);
    write_register(A_CONTROL, 32'h1);
    repeat (300) @(posedge clk);
    write_register(A_CONTROL, 32'h0);
    repeat (100) @(posedge clk);
    write_register(A_CONTROL, 32'h3);
    drain("stream");
    audit("after the stream", 0);

    // saturated bank conflicts, counters read throughout
    conflict_stream(CONFLICT_UPDATES);
    while (queued.size() > 0 || upd_valid) begin
      traffic_read(A_UPD_ACCEPTED);
      traffic_read(A_INDEX_ERRORS);
    end
    drain("conflicts");
    audit("after the conflicts", 0);

    // every slot dirty with the emit off, among dropped updates
    write_register(A_CONTROL, 32'h1);
    backlog_start = records;
    gap_percent = 0;
    for (int s = 0; s < SLOTS; s++) begin
      if (s % 3 == 0) begin
        send(SLOTS + rnd(1024 - SLOTS));
      end
      send(s);
    end
    send(SLOTS - 1);
    send(SLOTS);
    send(1023);
    wait (queued.size() == 0 && !upd_valid);
    repeat (20) @(posedge clk);
    audit("backlog of every slot", SLOTS);
    if (records != backlog_start) begin
      problem("a record left with EMIT_EN at 0");
    end
    write_register(A_CONTROL, 32'h3);
    drain("backlog");
    audit("after the backlog", 0);
    if (records - backlog_start != SLOTS) begin
      problem($sformatf("the backlog sent %0d records for %0d slots", records - backlog_start, SLOTS));
    end

    // a clean slot behind dropped updates to its row
    latency_watch = 1'b1;
    foreach (latency_rows[r]) begin
      for (int bank = 0; bank < SLOTS / 256; bank++) begin
        send(SLOTS + latency_rows[r]);
        send(1023 - latency_rows[r]);
        send(bank * 256 + latency_rows[r]);
        wait (queued.size() == 0 && !upd_valid);
        repeat (30) @(posedge clk);
      end
    end
    latency_watch = 1'b0;
    if (latency_worst > LATENCY_GOAL) begin
      problem($sformatf("a record behind dropped updates left after %0d cycles", latency_worst));
    end
    drain("latency");
    idle_port("idle at the end");

    foreach (edge_hits[i]) begin
      if (edge_hits[i] == 0) begin
        problem("an edge index was never sent");
      end
    end
    if (stalled_cycles == 0) begin
      problem("upd_ready never held back an update");
    end
    if (quiet_records != 0) begin
      problem($sformatf("%0d records left while the port was idle", quiet_records));
    end
    if (quiet_high == 0 || quiet_high == quiet_cycles) begin
      problem("the idle port values lack indices on one side of SLOTS");
    end
    if (exact_reads < LEAST_TRAFFIC_READS) begin
      problem($sformatf("only %0d counter reads in traffic with R + 1 clear of a clk edge", exact_reads));
    end else begin
      $display("index range: R + 1 at least %0.3f ns before a clk edge", nearest_ns);
    end
    if (close_reads == 0) begin
      problem($sformatf("no INDEX_ERRORS read in traffic within three edges of an update at or above %0d", SLOTS));
    end

    if (problems != 0) begin
      $error("index range: %0d problems", problems);
      $display("summary: FAIL, %0d problems, first: %s", problems, first_problem);
    end else begin
      $display("summary: SLOTS %0d, %0d updates (%0d at or above %0d, %0d at 767, %0d at 768, %0d at 1023), %0d records matched the merged images in dirtying order, counters matched at %0d idle reads and exactly at %0d reads in traffic (%0d with R + 1 on a clk edge), %0d idle cycles of random port values (%0d at or above %0d) moved nothing, %0d stalled cycles, backlog of %0d slots, latency %0d behind dropped updates, %0d cycles",
               SLOTS, transfers, out_of_range, SLOTS, edge_hits[0], edge_hits[1], edge_hits[2], records,
               audits, exact_reads, clk_edge_reads, quiet_cycles, quiet_high, SLOTS, stalled_cycles, SLOTS, latency_worst, cycle);
    end
    $finish;
  end

endmodule
