// Self-checking top-level testbench of irt_top
//
// Headers and expected results come from the case files of the reference
// model. Every link has a driver, a scheduler model that returns credits, and
// a scoreboard of accepted headers, all serviced at the falling edge of clk so
// that the design's inputs change away from the rising edge. The run is chosen
// by +test=NAME.

`timescale 1ns/1ps

module irt_tb;
  import irt_tb_pkg::*;

  localparam int MAX_RECORDS = 1 << 17;
  localparam int MAX_WRITES = 1 << 14;
  localparam int APB_WAIT_LIMIT = 200;
  localparam int ERROR_LIMIT = 20;
  localparam real PCLK_PHASE = 3.3;
  localparam real APB_SAMPLE_DELAY = 2.0;
  localparam int CUT_RESET_CYCLES = 100;
  localparam int CUT_FIRST = -5;
  localparam int CUT_LAST = 45;

  // Clocks and resets
  real clk_period;
  logic clk;
  logic pclk;
  logic rst_n;
  logic presetn;
  longint clk_edges;
  longint pclk_edges;
  longint rst_fall_edge;
  longint rst_rise_edge;
  real rst_rise_time;
  int presetn_events;
  int link_down_events;

  // Design ports
  logic [7:0] hdr_valid;
  logic [1023:0] hdr_header;
  logic [127:0] hdr_tag;
  logic [63:0] hdr_port_class;
  logic [7:0] hdr_ready;
  logic [7:0] vec_valid;
  logic [511:0] vec_ports;
  logic [127:0] vec_tag;
  logic [63:0] vec_status;
  logic [7:0] vec_credit;
  logic vec_link_up;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [15:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic apb_irq;
  logic scan_en;
  logic [35:0] scan_in;
  logic [35:0] scan_out;

  irt_top dut (.*);

  always @(posedge clk) clk_edges <= clk_edges + 1;
  always @(posedge pclk) pclk_edges <= pclk_edges + 1;

  // Case data
  string test_name;
  string case_directory;
  record_t records [MAX_RECORDS];
  apb_line_t setup_writes [MAX_WRITES];
  apb_line_t mid_writes [MAX_WRITES];
  int record_count;
  int setup_count;
  int mid_count;
  int all_pool [$];
  int violation_pool [$];
  int normal_pool [$];
  int cleared_pool [$];

  // Shadows of what the design holds
  logic [31:0] register_shadow [logic [15:0]];
  logic [255:0] table_shadow [TABLES][256];
  bit table_written [TABLES][256];
  logic [63:0] readback_shadow;

  // Link state
  int source [LINKS][$];
  pending_t scoreboard [LINKS][$];
  bit presenting [LINKS];
  int presented [LINKS];
  int gap_left [LINKS];
  int outstanding_before [LINKS];
  int accepted [LINKS];
  int delivered [LINKS];
  int dropped [LINKS];
  bit link_was_up;
  longint link_up_edge;
  int link_up_cycles;

  // Scheduler model
  int scheduler_entries [LINKS];
  bit credit_pause [LINKS];
  int credit_owed [LINKS];
  int credit_held [LINKS];
  longint credit_due [LINKS][$];
  int return_min;
  int return_max;

  // Traffic settings
  int gap_percent;
  int gap_max;
  bit traffic_stop;
  bit auto_hold;
  bit hold_after_reset;
  bit cleared_after_reset;
  bit background_on;
  int background_pool [$];
  longint last_config_edge;

  // Mid-traffic writes and their hdr_ready bubbles
  int bubble_writes;
  int writes_seen;
  bit bubble_armed;
  int focus_pool [$];
  int focus_saved_gap;

  // Measurements
  int latency_max;
  bit measuring;
  int measured_vectors;

  // Violation log model
  bit log_model_on;
  logic [31:0] log_model [$];
  int log_drops;
  bit log_overflow;
  int log_last;
  logic [LINKS-1:0] log_input;
  logic [31:0] log_input_entry [LINKS];
  int log_drops_next;
  longint log_violation_edge;

  // Log reads at a known edge
  bit read_edge_known;
  int read_edge_offset;
  longint log_sample_edge;
  longint log_read_edge;
  longint log_removal_edge;
  logic [15:0] log_sample_address;
  logic [31:0] log_sample_value;
  bit log_sample_done;

  // Header placed at a chosen edge
  longint place_edge;
  int place_link;
  int place_record;

  // APB master state
  real apb_idle_time;
  int apb_cycles;
  int apb_cycles_readback;
  bit stage_trusted;
  bit apb_activity_stop;
  bit apb_refusal_allowed;
  int apb_refusals;

  int error_count;

  // Reporting

  function automatic void report_error(string text);
    error_count++;
    $display("%t ERROR %s", $realtime, text);
    if (error_count >= ERROR_LIMIT) begin
      $display("BENCH FAIL %s: stopped after %0d errors", test_name, error_count);
      $finish;
    end
  endfunction

  function automatic void report_fatal(string text);
    error_count++;
    $display("%t ERROR %s", $realtime, text);
    $display("BENCH FAIL %s: %0d errors", test_name, error_count);
    $finish;
  endfunction

  // Case files

  task automatic load_case_set(string name, bit with_mid);
    string path;
    for (int index = 0; index < MAX_RECORDS; index++) records[index] = '1;
    for (int index = 0; index < MAX_WRITES; index++) begin
      setup_writes[index] = '1;
      mid_writes[index] = '1;
    end

    path = {case_directory, "/", name, ".hdr.hex"};
    $readmemh(path, records);
    record_count = 0;
    while (record_count < MAX_RECORDS && !record_end(records[record_count])) record_count++;
    if (record_count == 0 || record_count == MAX_RECORDS)
      report_fatal($sformatf("%s holds no header list that ends", path));

    path = {case_directory, "/", name, ".apb.hex"};
    $readmemh(path, setup_writes);
    setup_count = 0;
    while (setup_count < MAX_WRITES && setup_writes[setup_count][47:32] != LIST_END) setup_count++;
    if (setup_count == 0 || setup_count == MAX_WRITES)
      report_fatal($sformatf("%s holds no write list that ends", path));

    mid_count = 0;
    if (with_mid) begin
      path = {case_directory, "/", name, ".mid.hex"};
      $readmemh(path, mid_writes);
      while (mid_count < MAX_WRITES && mid_writes[mid_count][47:32] != LIST_END) mid_count++;
      if (mid_count == 0 || mid_count == MAX_WRITES)
        report_fatal($sformatf("%s holds no write list that ends", path));
    end
    bubble_writes = 0;
    for (int index = 0; index < mid_count; index++)
      if (takes_bubble(mid_writes[index][47:32], mid_writes[index][31:0])) bubble_writes++;

    all_pool.delete();
    violation_pool.delete();
    normal_pool.delete();
    cleared_pool.delete();
    for (int index = 0; index < record_count; index++) begin
      if (record_in_phase(records[index])) continue;
      if (record_cleared(records[index])) begin
        cleared_pool.push_back(index);
        continue;
      end
      all_pool.push_back(index);
      if (!record_has_alternative(records[index])) begin
        if (record_status(records[index]) >= STATUS_VIOLATION) violation_pool.push_back(index);
        else normal_pool.push_back(index);
      end
    end
    $display("%t case set %s: %0d headers (%0d for a cleared station), %0d setup writes, %0d mid-traffic writes",
             $realtime, name, record_count, cleared_pool.size(), setup_count, mid_count);
  endtask

  // Link service at the falling edge of clk
  //
  // Values seen here are those that the design presents at the next rising
  // edge, called the upcoming edge. Inputs driven here are sampled there.

  function automatic void link_rose(longint upcoming);
    longint cycles;
    cycles = upcoming - 1 - rst_rise_edge;
    if (cycles > longint'(LINK_UP_BOUND))
      report_error($sformatf("vec_link_up rose %0d cycles after rst_n, bound %0d", cycles, LINK_UP_BOUND));
    if (cycles < longint'(CLEAR_CYCLES))
      report_error($sformatf("vec_link_up rose %0d cycles after rst_n, before the %0d-row clear could finish",
                             cycles, CLEAR_CYCLES));
    $display("%t vec_link_up rose %0d cycles after rst_n", $realtime, cycles);
    link_up_edge = upcoming - 1;
    link_up_cycles = int'(cycles);
    for (int link = 0; link < LINKS; link++) begin
      credit_owed[link] = scheduler_entries[link];
      credit_held[link] = 0;
      credit_due[link].delete();
    end
  endfunction

  function automatic void link_fell();
    int lost;
    if (rst_n)
      report_error("vec_link_up fell without a core reset");
    lost = 0;
    for (int link = 0; link < LINKS; link++) begin
      lost += scoreboard[link].size();
      dropped[link] += scoreboard[link].size();
      scoreboard[link].delete();
      credit_owed[link] = 0;
      credit_held[link] = 0;
      credit_due[link].delete();
    end
    link_down_events++;
    if (auto_hold) hold_after_reset = 1'b1;

    // Headers waiting to be sent were chosen for the state before the reset
    if (auto_hold || cleared_after_reset) begin
      for (int link = 0; link < LINKS; link++) begin
        source[link].delete();
        presenting[link] = 1'b0;
      end
      background_pool = cleared_after_reset ? cleared_pool : all_pool;
    end
    $display("%t vec_link_up fell, %0d headers without a vector dropped", $realtime, lost);
  endfunction

  // The first edges of a core reset, in which the outputs may fall in any order
  function automatic bit reset_entry(longint upcoming);
    return !rst_n && upcoming <= rst_fall_edge + longint'(RESET_OUTPUT_EDGE);
  endfunction

  function automatic void check_reset_outputs(longint upcoming);
    if (!rst_n && !reset_entry(upcoming)) begin
      if (hdr_ready != '0 || vec_valid != '0 || vec_link_up)
        report_error($sformatf("in core reset: hdr_ready %b vec_valid %b vec_link_up %b",
                               hdr_ready, vec_valid, vec_link_up));
    end else if (!vec_link_up && !reset_entry(upcoming) && (hdr_ready != '0 || vec_valid != '0)) begin
      report_error($sformatf("vec_link_up low with hdr_ready %b vec_valid %b", hdr_ready, vec_valid));
    end
  endfunction

  // A header sees the writes whose bubble came before it was taken. The
  // record's switch names the write that changes its result, or is zero where
  // the result is open between the first and last write. A phase record holds
  // only between its own write and the next.
  function automatic bit result_allowed(record_t record, int writes_before, logic [63:0] ports,
                                        logic [7:0] status);
    bit expected_match;
    bit alternative_match;
    expected_match = ports == record_ports(record) && status == record_status(record);
    if (record_in_phase(record)) return expected_match && writes_before == record_switch(record);
    alternative_match = record_has_alternative(record)
                        && ports == record_alternative_ports(record)
                        && status == record_alternative_status(record);
    if (!record_has_alternative(record)) return expected_match;
    if (record_switch(record) != 0)
      return writes_before >= record_switch(record) ? alternative_match : expected_match;
    if (writes_before == 0) return expected_match;
    if (writes_before >= bubble_writes) return alternative_match;
    return expected_match || alternative_match;
  endfunction

  function automatic void take_vector(int link, longint upcoming);
    pending_t entry;
    record_t record;
    logic [63:0] ports;
    logic [15:0] tag;
    logic [7:0] status;
    longint latency;

    ports = vec_ports[link*64 +: 64];
    tag = vec_tag[link*16 +: 16];
    status = vec_status[link*8 +: 8];

    if (credit_held[link] == 0)
      report_error($sformatf("link %0d sent tag %h without a credit", link, tag));
    else
      credit_held[link]--;
    credit_due[link].push_back(upcoming + longint'($urandom_range(return_max, return_min)));

    if (scoreboard[link].size() == 0) begin
      report_error($sformatf("link %0d vector tag %h status %h ports %h with no accepted header",
                             link, tag, status, ports));
      return;
    end
    entry = scoreboard[link].pop_front();
    record = records[entry.index];

    if (tag != record_tag(record)) begin
      report_error($sformatf("link %0d vector tag %h where header %0d with tag %h is next",
                             link, tag, entry.index, record_tag(record)));
    end else if (!result_allowed(record, entry.writes_before, ports, status)) begin
      report_error($sformatf("link %0d header %0d tag %h port/class %h header %h: got ports %h status %h, expected %h %h, alternative %h %h (%s from write %0d, taken after %0d)",
                             link, entry.index, tag, record_port_class(record), record_header(record),
                             ports, status, record_ports(record), record_status(record),
                             record_alternative_ports(record), record_alternative_status(record),
                             record_has_alternative(record) ? "given" : "none", record_switch(record),
                             entry.writes_before));
    end

    latency = upcoming - entry.accept_edge;
    if (latency < longint'(PIPELINE_LATENCY))
      report_error($sformatf("link %0d tag %h left %0d cycles after acceptance", link, tag, latency));
    if (latency > longint'(latency_max)) latency_max = int'(latency);
    delivered[link]++;
    if (measuring) measured_vectors++;
  endfunction

  function automatic logic [31:0] log_register(logic [15:0] address);
    if (address == REG_LOG_DATA) return log_model.size() != 0 ? log_model[0] : 32'h0;
    if (address == REG_LOG_COUNT) return {16'(log_drops), 11'h0, 5'(log_model.size())};
    return {30'h0, log_overflow, log_model.size() != 0};
  endfunction

  // The log at one edge. A read performed at this edge returns the state
  // before it, and a LOG_DATA read removes that entry at the next edge, ahead
  // of any entry written there. Violations sampled at the edge before are
  // written now, and their drops are counted at the next edge.
  function automatic void log_edge(longint upcoming, logic [LINKS-1:0] violations);
    int taken;
    if (upcoming == log_sample_edge) begin
      log_sample_value = log_register(log_sample_address);
      log_sample_done = 1'b1;
    end
    if (log_removal_edge == upcoming) begin
      if (log_model.size() != 0) void'(log_model.pop_front());
      log_removal_edge = -1;
    end
    if (upcoming == log_sample_edge && log_sample_address == REG_LOG_DATA && log_model.size() != 0)
      log_removal_edge = upcoming + 1;

    if (log_drops_next != 0) begin
      log_drops = (log_drops + log_drops_next > 65535) ? 65535 : log_drops + log_drops_next;
      log_overflow = 1'b1;
    end
    log_drops_next = 0;

    if (log_input != '0) begin
      taken = -1;
      for (int step = 1; step <= LINKS && taken < 0; step++)
        if (log_input[(log_last + step) % LINKS]) taken = (log_last + step) % LINKS;
      log_last = taken;
      log_drops_next = $countones(log_input) - 1;
      if (log_model.size() < LOG_DEPTH) log_model.push_back(log_input_entry[taken]);
      else log_drops_next++;
    end

    log_input = violations;
    for (int link = 0; link < LINKS; link++)
      if (violations[link])
        log_input_entry[link] = {1'b1, 4'b0000, 3'(link), vec_tag[link*16 +: 16], vec_status[link*8 +: 8]};
  endfunction

  function automatic void drive_credit(int link);
    bit pulse;
    longint upcoming;
    upcoming = clk_edges + 1;
    for (int index = credit_due[link].size() - 1; index >= 0; index--) begin
      if (credit_due[link][index] <= upcoming) begin
        credit_due[link].delete(index);
        credit_owed[link]++;
      end
    end
    pulse = vec_link_up && link_was_up && !credit_pause[link] && credit_owed[link] > 0
            && credit_held[link] < CREDIT_LIMIT;
    vec_credit[link] = pulse;
    if (pulse) begin
      credit_owed[link]--;
      credit_held[link]++;
    end
  endfunction

  function automatic void accept_header(int link, longint upcoming);
    // A header taken after vec_link_up fell has no vector before the fall, so it is dropped
    if (!vec_link_up) begin
      if (!reset_entry(upcoming))
        report_error($sformatf("link %0d accepted a header while vec_link_up was low", link));
      dropped[link]++;
      accepted[link]++;
      presenting[link] = 1'b0;
      return;
    end
    if (scoreboard[link].size() >= SKID_DEPTH)
      report_error($sformatf("link %0d accepted a header with %0d outstanding", link, scoreboard[link].size()));
    scoreboard[link].push_back('{presented[link], upcoming, writes_seen});
    accepted[link]++;
    presenting[link] = 1'b0;
    gap_left[link] = (int'($urandom_range(99, 0)) < gap_percent) ? int'($urandom_range(gap_max, 1)) : 0;
  endfunction

  function automatic void drive_header(int link, longint upcoming);
    bit valid;
    record_t record;
    if (!presenting[link]) begin
      if (gap_left[link] > 0)
        gap_left[link]--;
      else if (source[link].size() != 0 && !traffic_stop) begin
        presented[link] = source[link].pop_front();
        presenting[link] = 1'b1;
      end
    end

    // While a reset holds traffic, a header chosen for the state after the reset stays valid
    // through the reset and is withdrawn when the link comes up, until the run has checked or set
    // up that state.
    valid = presenting[link] && !traffic_stop && !(hold_after_reset && vec_link_up);
    if (valid) begin
      record = records[presented[link]];
      hdr_header[link*128 +: 128] = record_header(record);
      hdr_tag[link*16 +: 16] = record_tag(record);
      hdr_port_class[link*8 +: 8] = record_port_class(record);
    end else begin
      hdr_header[link*128 +: 128] = {$urandom, $urandom, $urandom, $urandom};
      hdr_tag[link*16 +: 16] = 16'($urandom);
      hdr_port_class[link*8 +: 8] = 8'($urandom);
    end
    hdr_valid[link] = valid;
    if (valid && hdr_ready[link]) accept_header(link, upcoming);
  endfunction

  // The bubble of a write shows as hdr_ready low at one edge on every link,
  // also on links with room for more headers
  function automatic void note_bubble();
    for (int link = 0; link < LINKS; link++) begin
      if (scoreboard[link].size() <= SKID_DEPTH - 2) begin
        writes_seen++;
        bubble_armed = 1'b0;
        gap_percent = focus_saved_gap;
        return;
      end
    end
  endfunction

  // hdr_ready may only be low for a reset, a full queue or a configuration access
  function automatic void check_ready(longint upcoming);
    if (apb_psel || !presetn) last_config_edge = upcoming;
    if (!vec_link_up || !rst_n || upcoming - link_up_edge < 3 || upcoming - last_config_edge < 12) return;
    for (int link = 0; link < LINKS; link++) begin
      if (!hdr_ready[link] && outstanding_before[link] <= SKID_DEPTH - 2)
        report_error($sformatf("link %0d hdr_ready low with %0d outstanding and no configuration access",
                               link, outstanding_before[link]));
    end
  endfunction

  always @(negedge clk) begin
    longint upcoming;
    logic [LINKS-1:0] violations;
    upcoming = clk_edges + 1;

    if (upcoming > longint'(RESET_OUTPUT_EDGE) + 1) begin
      if (vec_link_up && !link_was_up) link_rose(upcoming);
      if (!vec_link_up && link_was_up) link_fell();
      link_was_up = vec_link_up;
      check_reset_outputs(upcoming);
      check_ready(upcoming);
      if (bubble_armed && vec_link_up && hdr_ready == '0) note_bubble();

      violations = '0;
      if (vec_link_up) begin
        for (int link = 0; link < LINKS; link++) begin
          if (vec_valid[link]) begin
            take_vector(link, upcoming);
            violations[link] = vec_status[link*8 + 7];
          end
        end
      end
      if (violations != '0) log_violation_edge = upcoming;
      if (log_model_on && rst_n) log_edge(upcoming, violations);
    end

    if (upcoming == place_edge) source[place_link].push_front(place_record);
    for (int link = 0; link < LINKS; link++) begin
      drive_credit(link);
      drive_header(link, upcoming);
      outstanding_before[link] = scoreboard[link].size();
    end
  end

  // Background traffic keeps every link's source topped up from a pool of records
  always @(posedge clk) begin
    if (background_on && background_pool.size() != 0) begin
      for (int link = 0; link < LINKS; link++) begin
        if (source[link].size() >= 2)
          continue;
        if (bubble_armed && focus_pool.size() != 0)
          source[link].push_back(focus_pool[$urandom_range(focus_pool.size() - 1, 0)]);
        else
          source[link].push_back(background_pool[$urandom_range(background_pool.size() - 1, 0)]);
      end
    end
  end

  // APB master
  //
  // Inputs change at the falling edge of pclk and the slave's outputs are read
  // a little later, before the rising edge, in case apb_pready follows
  // apb_penable without a register.

  task automatic apb_transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
                              input bit start_now, output logic [31:0] read_data, output bit error,
                              output bit aborted);
    int events;
    int waits;
    longint setup_edge;
    events = presetn_events;
    read_data = '0;
    error = 1'b0;
    aborted = 1'b0;

    if (!start_now && $realtime != apb_idle_time) @(negedge pclk);
    if (!presetn || presetn_events != events) begin
      aborted = 1'b1;
      return;
    end
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : 32'($urandom);
    setup_edge = pclk_edges + 1;
    @(posedge pclk);
    apb_refusal_allowed = rst_n && $realtime - rst_rise_time <= RESET_REFUSAL_CYCLES * PCLK_PERIOD;
    @(negedge pclk);
    if (presetn_events != events) begin
      aborted = 1'b1;
      return;
    end
    apb_penable = 1'b1;

    waits = 0;
    forever begin
      #(APB_SAMPLE_DELAY);
      if (presetn_events != events) begin
        aborted = 1'b1;
        return;
      end
      if (apb_pready) break;
      waits++;
      if (waits > APB_WAIT_LIMIT)
        report_fatal($sformatf("APB %s of %h did not complete in %0d pclk cycles",
                               write ? "write" : "read", address, APB_WAIT_LIMIT));
      @(negedge pclk);
      if (presetn_events != events) begin
        aborted = 1'b1;
        return;
      end
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    apb_cycles = int'(pclk_edges + 1 - setup_edge);

    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_idle_time = $realtime;
  endtask

  // Update the shadows after a write that completed without an error
  function automatic void note_write(logic [15:0] address, logic [31:0] data);
    logic [15:0] word_address;
    logic [31:0] mask;
    logic [255:0] row;
    int code;
    int row_index;
    word_address = {address[15:2], 2'b00};
    mask = register_mask(word_address);
    if (mask != '0) register_shadow[word_address] = data & mask;
    if (word_address == REG_IRQ_STATUS && data[1]) log_overflow = 1'b0;
    if (word_address == REG_LOG_COUNT) log_drops = 0;
    if (word_address == REG_TABLE_CMD && !data[0]) begin
      code = int'(data[3:1]);
      row_index = int'(data[15:8]);
      for (int word = 0; word < 8; word++) row[32*word +: 32] = register_shadow[REG_STAGE0 + 16'(4*word)];
      if (table_width(code) == 32) row[255:32] = '0;
      if (table_width(code) == 64) row[255:64] = '0;
      table_shadow[code][row_index] = row;
      table_written[code][row_index] = 1'b1;
    end
  endfunction

  // An access set up within RESET_REFUSAL_CYCLES pclk cycles after rst_n
  // rises may be refused. A refused write must have left its register alone,
  // and both are made again.
  function automatic bit refused_after_reset(bit write, logic [15:0] address, bit error);
    if (!error || !apb_refusal_allowed) return 1'b0;
    apb_refusals++;
    $display("%t APB %s of %h refused just after a core reset", $realtime, write ? "write" : "read", address);
    return 1'b1;
  endfunction

  task automatic apb_write(logic [15:0] address, logic [31:0] data);
    logic [31:0] unused;
    bit error;
    bit aborted;
    apb_transfer(1'b1, address, data, 1'b0, unused, error, aborted);
    while (!aborted && refused_after_reset(1'b1, address, error)) begin
      if (register_mask(address) != '0)
        apb_read_check({address[15:2], 2'b00}, shadow_value({address[15:2], 2'b00}));
      apb_transfer(1'b1, address, data, 1'b0, unused, error, aborted);
    end
    if (aborted) report_error($sformatf("APB write of %h abandoned", address));
    else if (error) report_error($sformatf("APB write of %h = %h completed with apb_pslverr", address, data));
    else note_write(address, data);
  endtask

  task automatic apb_read(logic [15:0] address, output logic [31:0] data);
    bit error;
    bit aborted;
    apb_transfer(1'b0, address, '0, 1'b0, data, error, aborted);
    while (!aborted && refused_after_reset(1'b0, address, error))
      apb_transfer(1'b0, address, '0, 1'b0, data, error, aborted);
    if (aborted) report_error($sformatf("APB read of %h abandoned", address));
    else if (error) report_error($sformatf("APB read of %h completed with apb_pslverr", address));
  endtask

  task automatic apb_read_check(logic [15:0] address, logic [31:0] expected);
    logic [31:0] data;
    apb_read(address, data);
    if (data !== expected)
      report_error($sformatf("APB read of %h gave %h, expected %h", address, data, expected));
  endtask

  task automatic apb_expect_error(bit write, logic [15:0] address, logic [31:0] data);
    logic [31:0] unused;
    bit error;
    bit aborted;
    apb_transfer(write, address, data, 1'b0, unused, error, aborted);
    if (!error)
      report_error($sformatf("APB %s of %h = %h completed without apb_pslverr",
                             write ? "write" : "read", address, data));
  endtask

  function automatic logic [31:0] shadow_value(logic [15:0] address);
    if (register_shadow.exists(address)) return register_shadow[address];
    return '0;
  endfunction

  function automatic void clear_core_shadows();
    register_shadow.delete();
    for (int code = 0; code < TABLES; code++)
      for (int row = 0; row < 256; row++) begin
        table_shadow[code][row] = '0;
        table_written[code][row] = 1'b0;
      end
    readback_shadow = '0;
    log_model.delete();
    log_drops = 0;
    log_overflow = 1'b0;
    log_last = LINKS - 1;
    log_input = '0;
    log_drops_next = 0;
    log_sample_edge = -1;
    log_removal_edge = -1;
    place_edge = -1;
    writes_seen = 0;
    bubble_armed = 1'b0;
  endfunction

  // Table access helpers

  function automatic logic [63:0] expected_word(int code, int row, int word);
    if (code == TABLE_WINDOW) return table_shadow[code][row][64*word +: 64];
    return table_shadow[code][row][63:0];
  endfunction

  task automatic table_readback(int slice, int code, int row, int word, output logic [63:0] value);
    logic [31:0] unused;
    logic [31:0] low;
    logic [31:0] high;
    bit error;
    bit aborted;
    bit bounded;
    int downs;
    downs = link_down_events;
    bounded = vec_link_up && presetn;
    apb_transfer(1'b1, REG_TABLE_CMD, table_command(1'b1, code, row, word, slice), 1'b0, unused, error, aborted);
    while (!aborted && refused_after_reset(1'b1, REG_TABLE_CMD, error)) begin
      apb_read_check(REG_READBACK_LO, readback_shadow[31:0]);
      apb_read_check(REG_READBACK_HI, readback_shadow[63:32]);
      bounded = vec_link_up && presetn;
      apb_transfer(1'b1, REG_TABLE_CMD, table_command(1'b1, code, row, word, slice), 1'b0, unused, error, aborted);
    end
    apb_cycles_readback = apb_cycles;
    if (error || aborted)
      report_error($sformatf("read-back of slice %0d table %0d row %0d word %0d failed", slice, code, row, word));
    if (bounded && vec_link_up && downs == link_down_events && apb_cycles > READBACK_BOUND)
      report_error($sformatf("read-back of slice %0d took %0d pclk cycles, bound %0d",
                             slice, apb_cycles, READBACK_BOUND));
    apb_read(REG_READBACK_LO, low);
    apb_read(REG_READBACK_HI, high);
    value = {high, low};
    readback_shadow = value;
  endtask

  task automatic check_readback(int slice, int code, int row, int word);
    logic [63:0] value;
    logic [63:0] expected;
    table_readback(slice, code, row, word, value);
    expected = expected_word(code, row, word);
    // A bus row is 32 bits wide, and only its low word is compared.
    if (table_width(code) == 32) begin
      value[63:32] = '0;
      expected[63:32] = '0;
    end
    if (value !== expected)
      report_error($sformatf("read-back of slice %0d table %0d row %0d word %0d gave %h, expected %h",
                             slice, code, row, word, value, expected));
  endtask

  // Read-back word to use for a row: a nonzero window way where there is one
  function automatic int readback_word(int code, int row, int turn);
    if (code != TABLE_WINDOW) return 0;
    for (int step = 0; step < 4; step++)
      if (table_shadow[code][row][64*((turn + step) % 4) +: 64] != '0) return (turn + step) % 4;
    return turn % 4;
  endfunction

  task automatic check_registers();
    for (int offset = 0; offset < 8; offset++)
      apb_read_check(REG_STAGE0 + 16'(4*offset), shadow_value(REG_STAGE0 + 16'(4*offset)));
    apb_read_check(REG_IRQ_ENABLE, shadow_value(REG_IRQ_ENABLE));
    for (int port = 0; port < 8; port++) begin
      apb_read_check(REG_PORT_A + 16'(8*port), shadow_value(REG_PORT_A + 16'(8*port)));
      apb_read_check(REG_PORT_B + 16'(8*port), shadow_value(REG_PORT_B + 16'(8*port)));
    end
    for (int partition = 0; partition < 16; partition++)
      apb_read_check(REG_PART + 16'(4*partition), shadow_value(REG_PART + 16'(4*partition)));
    apb_read_check(REG_MC_BASE, shadow_value(REG_MC_BASE));
    apb_read_check(REG_MC_CTRL, shadow_value(REG_MC_CTRL));
    apb_read_check(REG_WIN_BOUNDARY, shadow_value(REG_WIN_BOUNDARY));
    apb_read_check(REG_WIN_GRANULE, shadow_value(REG_WIN_GRANULE));
  endtask

  // Apply one line of a case file. A read-back command in a list is checked
  // against the rows written so far.
  task automatic apply_line(apb_line_t line);
    logic [15:0] address;
    logic [31:0] data;
    address = line[47:32];
    data = line[31:0];

    // The case files write all eight staging words for every row. A staging
    // word that already holds the value is skipped, which saves about three
    // quarters of the setup time and leaves the same state.
    if (stage_trusted && {address[15:2], 2'b00} >= REG_STAGE0 && {address[15:2], 2'b00} < REG_TABLE_CMD
        && shadow_value({address[15:2], 2'b00}) == data)
      return;
    if ({address[15:2], 2'b00} == REG_TABLE_CMD && data[0])
      check_readback(int'(data[26:24]), int'(data[3:1]), int'(data[15:8]), int'(data[17:16]));
    else
      apb_write(address, data);
  endtask

  // Apply the setup list, leaving out one table command when skip is given
  task automatic apply_setup(int skip = -1);
    for (int index = 0; index < setup_count; index++)
      if (index != skip) apply_line(setup_writes[index]);
  endtask

  // Index in the setup list of the first command that writes a nonzero narrow row
  function automatic int first_narrow_row_write(output int code, output int row, output logic [63:0] value);
    logic [31:0] stage [8];
    for (int word = 0; word < 8; word++) stage[word] = '0;
    for (int index = 0; index < setup_count; index++) begin
      logic [15:0] address;
      logic [31:0] data;
      address = {setup_writes[index][47:34], 2'b00};
      data = setup_writes[index][31:0];
      if (address >= REG_STAGE0 && address < REG_TABLE_CMD) stage[3'((address - REG_STAGE0) >> 2)] = data;
      if (address == REG_TABLE_CMD && !data[0] && int'(data[3:1]) >= TABLE_BUS0 && int'(data[3:1]) <= TABLE_GROUP
          && {stage[1], stage[0]} != '0) begin
        code = int'(data[3:1]);
        row = int'(data[15:8]);
        value = {stage[1], stage[0]};
        if (code != TABLE_PERMISSION && code != TABLE_GROUP) value[63:32] = '0;
        return index;
      end
    end
    return -1;
  endfunction

  // Resets

  function automatic real core_reset_length();
    real by_clk;
    real by_pclk;
    by_clk = CORE_RESET_CYCLES * clk_period;
    by_pclk = APB_RESET_CYCLES * PCLK_PERIOD;
    return by_clk > by_pclk ? by_clk : by_pclk;
  endfunction

  task automatic assert_core_reset();
    rst_n = 1'b0;
    rst_fall_edge = clk_edges;
    clear_core_shadows();
    stage_trusted = 1'b1;
  endtask

  task automatic release_core_reset();
    rst_n = 1'b1;
    rst_rise_edge = clk_edges;
    rst_rise_time = $realtime;
  endtask

  task automatic assert_apb_reset();
    presetn = 1'b0;
    presetn_events++;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic release_apb_reset();
    presetn = 1'b1;
  endtask

  // Time of the first falling edge of pclk at or after a given time
  function automatic real next_pclk_fall(real after);
    real first;
    first = PCLK_PHASE + PCLK_PERIOD / 2.0;
    if (after <= first) return first;
    return first + PCLK_PERIOD * $ceil((after - first) / PCLK_PERIOD);
  endfunction

  // Number of rising edges of clk before a given time
  function automatic longint edges_before(real when);
    return longint'($floor((when - clk_period / 2.0) / clk_period)) + 1;
  endfunction

  task automatic wait_until(real when);
    if (when > $realtime) #(when - $realtime);
  endtask

  task automatic wait_link_up();
    int cycles;
    cycles = 0;
    while (!vec_link_up || !link_was_up) begin
      @(posedge clk);
      cycles++;
      if (cycles > 4 * LINK_UP_BOUND) report_fatal("vec_link_up did not rise");
    end
  endtask

  task automatic wait_pclk(int cycles);
    repeat (cycles) @(posedge pclk);
  endtask

  task automatic wait_clk(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // Traffic helpers

  // Arm the bubble check of the next mid-traffic write. Until its bubble, the
  // links carry headers whose result that write changes, back to back, so
  // that the headers on either side of the bubble show its exact edge.
  function automatic void arm_bubble();
    focus_pool.delete();
    for (int index = 0; index < record_count; index++)
      if (record_has_alternative(records[index]) && record_switch(records[index]) == writes_seen + 1)
        focus_pool.push_back(index);
    focus_saved_gap = gap_percent;
    if (focus_pool.size() != 0) gap_percent = 0;
    bubble_armed = 1'b1;
  endfunction

  task automatic wait_bubble(logic [15:0] address);
    int cycles;
    cycles = 0;
    while (bubble_armed) begin
      @(posedge clk);
      cycles++;
      if (cycles > 40) begin
        report_error($sformatf("the write of %h left hdr_ready high on some link with room", address));
        writes_seen++;
        bubble_armed = 1'b0;
        gap_percent = focus_saved_gap;
      end
    end
  endtask

  function automatic void configure_scheduler(int entries_min, int entries_max, int delay_min, int delay_max);
    for (int link = 0; link < LINKS; link++)
      scheduler_entries[link] = int'($urandom_range(entries_max, entries_min));
    return_min = delay_min;
    return_max = delay_max;
  endfunction

  function automatic void send_on_own_links();
    for (int index = 0; index < record_count; index++)
      if (!record_cleared(records[index]) && !record_in_phase(records[index]))
        source[record_link(records[index])].push_back(index);
  endfunction

  function automatic void send_phase(int phase);
    for (int index = 0; index < record_count; index++)
      if (record_in_phase(records[index]) && record_switch(records[index]) == phase)
        source[record_link(records[index])].push_back(index);
  endfunction

  function automatic bit sources_empty();
    for (int link = 0; link < LINKS; link++)
      if (source[link].size() != 0 || presenting[link]) return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit links_idle();
    if (!sources_empty()) return 1'b0;
    for (int link = 0; link < LINKS; link++)
      if (scoreboard[link].size() != 0) return 1'b0;
    return 1'b1;
  endfunction

  function automatic int total(int counts [LINKS]);
    int sum;
    sum = 0;
    for (int link = 0; link < LINKS; link++) sum += counts[link];
    return sum;
  endfunction

  task automatic wait_sent(int limit);
    int cycles;
    cycles = 0;
    while (!sources_empty()) begin
      @(posedge clk);
      cycles++;
      if (cycles > limit) report_fatal("headers were not accepted in time");
    end
  endtask

  task automatic wait_drained(int limit);
    int cycles;
    cycles = 0;
    while (!links_idle()) begin
      @(posedge clk);
      cycles++;
      if (cycles > limit) begin
        for (int link = 0; link < LINKS; link++)
          if (scoreboard[link].size() != 0 || source[link].size() != 0)
            $display("link %0d: %0d waiting, %0d outstanding, %0d credits held, %0d owed", link,
                     source[link].size(), scoreboard[link].size(), credit_held[link], credit_owed[link]);
        report_fatal("vectors missing: the links did not drain");
      end
    end
  endtask

  // Wait until every link in the mask holds SKID_DEPTH headers and no more are taken
  task automatic wait_stalled(logic [LINKS-1:0] mask, int limit);
    int steady;
    int cycles;
    bit full;
    steady = 0;
    cycles = 0;
    while (steady < 16) begin
      @(posedge clk);
      full = 1'b1;
      for (int link = 0; link < LINKS; link++)
        if (mask[link] && (scoreboard[link].size() != SKID_DEPTH || !presenting[link] || hdr_ready[link]))
          full = 1'b0;
      steady = full ? steady + 1 : 0;
      cycles++;
      if (cycles > limit) begin
        for (int link = 0; link < LINKS; link++)
          if (mask[link])
            report_error($sformatf("link %0d stalled with %0d outstanding (hdr_ready %b), expected %0d",
                                   link, scoreboard[link].size(), hdr_ready[link], SKID_DEPTH));
        return;
      end
    end
  endtask

  // Every link must take one header per cycle when nothing holds it back
  task automatic check_full_rate(int cycles);
    int headers_before [LINKS];
    int vectors_before [LINKS];
    wait_clk(40);
    for (int link = 0; link < LINKS; link++) begin
      headers_before[link] = accepted[link];
      vectors_before[link] = delivered[link];
    end
    wait_clk(cycles);
    for (int link = 0; link < LINKS; link++) begin
      if (accepted[link] - headers_before[link] != cycles || delivered[link] - vectors_before[link] < cycles - 1)
        report_error($sformatf("link %0d took %0d headers and gave %0d vectors in %0d cycles at full rate",
                               link, accepted[link] - headers_before[link], delivered[link] - vectors_before[link],
                               cycles));
    end
  endtask

  // The interrupt follows IRQ_STATUS and IRQ_ENABLE within a few pclk cycles
  task automatic check_irq_state();
    logic [1:0] status;
    logic expected;
    logic [31:0] data;
    log_read(REG_IRQ_STATUS, data, "");
    status = {log_overflow, log_model.size() != 0};
    expected = |(status & shadow_value(REG_IRQ_ENABLE)[1:0]);
    wait_pclk(5);
    if (apb_irq !== expected)
      report_error($sformatf("apb_irq %b with IRQ_STATUS %b and IRQ_ENABLE %b", apb_irq, status,
                             shadow_value(REG_IRQ_ENABLE)[1:0]));
  endtask

  // Start of every run: power-on reset of both domains, then the setup list
  task automatic power_on(string set_name, bit with_mid, bit setup);
    load_case_set(set_name, with_mid);
    wait_until(PCLK_PHASE + 4.5 * PCLK_PERIOD + 0.2);
    release_apb_reset();
    wait_until(100.6 * clk_period > 60.0 ? 100.6 * clk_period : 60.0);
    release_core_reset();
    wait_link_up();
    if (setup) begin
      apply_setup();
      $display("%t setup list applied", $realtime);
    end
  endtask

  // Runs

  // routes, windows
  task automatic run_case_set(string set_name);
    configure_scheduler(1, CREDIT_LIMIT, 1, 24);
    gap_percent = 30;
    gap_max = 4;
    power_on(set_name, 1'b0, 1'b1);
    send_on_own_links();
    wait_drained(record_count * 16 + 4000);
  endtask

  // multicast, settings, tables
  task automatic run_mid_traffic(string set_name);
    int turn;
    bit mid_written [TABLES][256];
    configure_scheduler(16, CREDIT_LIMIT, 1, 12);
    gap_percent = 20;
    gap_max = 3;
    for (int code = 0; code < TABLES; code++)
      for (int row = 0; row < 256; row++) mid_written[code][row] = 1'b0;
    power_on(set_name, 1'b1, 1'b1);

    // Old verdicts
    send_on_own_links();
    wait_sent(record_count * 16 + 4000);

    // Writes during traffic, with read-backs of each written row
    background_pool = all_pool;
    gap_percent = 50;
    background_on = 1'b1;
    turn = 0;
    for (int index = 0; index < mid_count; index++) begin
      logic [15:0] address;
      logic [31:0] data;
      address = {mid_writes[index][47:34], 2'b00};
      data = mid_writes[index][31:0];
      if (takes_bubble(address, data)) arm_bubble();
      apply_line(mid_writes[index]);
      if (takes_bubble(address, data)) wait_bubble(address);
      if (test_name == "tables" && address == REG_TABLE_CMD && !data[0]) begin
        mid_written[int'(data[3:1])][int'(data[15:8])] = 1'b1;
        check_readback(turn % LINKS, int'(data[3:1]), int'(data[15:8]),
                       readback_word(int'(data[3:1]), int'(data[15:8]), turn));
        turn++;
      end
    end
    if (writes_seen != bubble_writes)
      report_error($sformatf("%0d write bubbles seen for %0d writes", writes_seen, bubble_writes));
    $display("%t mid-traffic writes done", $realtime);
    background_on = 1'b0;

    // New verdicts, with read-backs on rotating slices of every row written
    // during traffic and of every eighth row of the setup
    gap_percent = 20;
    send_on_own_links();
    if (test_name == "tables") begin
      int setup_rows;
      setup_rows = 0;
      for (int code = 0; code < TABLES; code++)
        for (int row = 0; row < table_rows(code); row++)
          if (table_written[code][row]) begin
            if (mid_written[code][row] || setup_rows % 8 == 0) begin
              check_readback(turn % LINKS, code, row, readback_word(code, row, turn));
              turn++;
            end
            if (!mid_written[code][row]) setup_rows++;
          end
      wait_sent(record_count * 16 + 4000);

      // Read-back at full rate right after a credit pause, on three slices
      background_pool = all_pool;
      gap_percent = 0;
      return_min = 1;
      return_max = 2;
      for (int round = 0; round < 3; round++) begin
        int slice;
        int code;
        int row;
        int waiting;
        for (int link = 0; link < LINKS; link++) credit_pause[link] = 1'b1;
        background_on = 1'b1;
        wait_stalled('1, 800);
        @(posedge clk);
        for (int link = 0; link < LINKS; link++) credit_pause[link] = 1'b0;
        wait_clk(int'($urandom_range(6, 2)));
        slice = (3 * round + 2) % LINKS;
        code = TABLE_WINDOW;
        row = 0;
        for (int candidate = 0; candidate < 64; candidate++)
          if (table_written[TABLE_WINDOW][candidate]) row = candidate;
        waiting = scoreboard[slice].size();
        check_readback(slice, code, row, readback_word(code, row, round));
        $display("%t read-back on slice %0d with %0d headers outstanding took %0d pclk cycles", $realtime, slice,
                 waiting, apb_cycles_readback);
        wait_clk(60);
      end
      background_on = 1'b0;
    end
    wait_drained(record_count * 16 + 4000);
  endtask

  // shifts, after multicast
  // A phase's headers are sent after the bubble of its write and are all taken
  // before the next write starts, so each is checked under one MC_SHIFT.
  task automatic run_phases(string set_name);
    load_case_set(set_name, 1'b1);
    apply_setup();
    writes_seen = 0;
    gap_percent = 20;
    for (int index = 0; index < mid_count; index++) begin
      logic [15:0] address;
      logic [31:0] data;
      address = {mid_writes[index][47:34], 2'b00};
      data = mid_writes[index][31:0];
      if (takes_bubble(address, data)) arm_bubble();
      apply_line(mid_writes[index]);
      if (takes_bubble(address, data)) wait_bubble(address);
      send_phase(writes_seen);
      wait_sent(record_count * 16 + 4000);
    end
    if (writes_seen != bubble_writes)
      report_error($sformatf("%0d write bubbles seen for %0d writes", writes_seen, bubble_writes));
    wait_drained(record_count * 16 + 4000);
    $display("%t %s phases done", $realtime, set_name);
  endtask

  task automatic run_backpressure();
    configure_scheduler(CREDIT_LIMIT, CREDIT_LIMIT, 1, 20);
    gap_percent = 0;
    power_on("windows", 1'b0, 1'b1);
    background_pool = all_pool;

    // All 31 credits are granted before any header, then returns are withheld
    for (int link = 0; link < LINKS; link++) credit_pause[link] = 1'b1;
    for (int link = 0; link < LINKS; link++)
      for (int count = 0; count < CREDIT_LIMIT + SKID_DEPTH + 8; count++)
        source[link].push_back(all_pool[$urandom_range(all_pool.size() - 1, 0)]);
    wait_stalled('1, 400);
    for (int link = 0; link < LINKS; link++)
      if (delivered[link] != CREDIT_LIMIT || accepted[link] != CREDIT_LIMIT + SKID_DEPTH)
        report_error($sformatf("link %0d with %0d credits gave %0d vectors and took %0d headers",
                               link, CREDIT_LIMIT, delivered[link], accepted[link]));
    $display("%t every link stalled at %0d outstanding after %0d vectors", $realtime, SKID_DEPTH, CREDIT_LIMIT);
    for (int link = 0; link < LINKS; link++) credit_pause[link] = 1'b0;
    wait_drained(4000);

    // Pauses on random links while traffic flows with gaps
    gap_percent = 30;
    gap_max = 3;
    background_on = 1'b1;
    for (int round = 0; round < 6; round++) begin
      logic [LINKS-1:0] mask;
      mask = LINKS'($urandom);
      if (mask == '0) mask[round] = 1'b1;
      return_max = (round % 2 == 1) ? 2 : 24;
      for (int link = 0; link < LINKS; link++) credit_pause[link] = mask[link];
      wait_stalled(mask, 1200);
      wait_clk(int'($urandom_range(40, 5)));
      for (int link = 0; link < LINKS; link++) credit_pause[link] = 1'b0;
      wait_clk(int'($urandom_range(200, 20)));
    end
    background_on = 1'b0;
    wait_drained(4000);
  endtask

  function automatic string log_register_name(logic [15:0] address);
    if (address == REG_LOG_DATA) return "LOG_DATA";
    if (address == REG_LOG_COUNT) return "LOG_COUNT";
    return "IRQ_STATUS";
  endfunction

  // Read a log register at a known edge and compare it with the model. The
  // read starts after the bus has been idle, so that the core domain performs
  // it read_edge_offset edges after its setup edge, as measured. A header can
  // be placed so that its vector leaves a given number of edges after the read.
  task automatic log_read(logic [15:0] address, output logic [31:0] data, input string context_text,
                          input int link = -1, input int record = 0, input int vector_offset = 0);
    longint sample_edge;
    string text;
    bit error;
    bit aborted;
    if (!read_edge_known) report_fatal("log read before the APB read edge was measured");
    wait_pclk(LOG_READ_IDLE);
    @(negedge pclk);
    sample_edge = edges_before($realtime + 1.5 * PCLK_PERIOD) + longint'(read_edge_offset);
    if (link >= 0) begin
      place_edge = sample_edge + longint'(vector_offset - PIPELINE_LATENCY);
      place_link = link;
      place_record = record;
      if (place_edge <= clk_edges + 1) report_fatal($sformatf("header for edge %0d placed too late", place_edge));
    end
    log_sample_edge = sample_edge;
    log_sample_address = address;
    log_sample_done = 1'b0;
    @(negedge pclk);
    apb_transfer(1'b0, address, '0, 1'b1, data, error, aborted);
    if (error || aborted || !log_sample_done) begin
      report_error($sformatf("%s read planned for edge %0d failed (error %b, sampled %b)",
                             log_register_name(address), sample_edge, error, log_sample_done));
    end else if (data !== log_sample_value) begin
      text = $sformatf("%s read at edge %0d gave %h, expected %h", log_register_name(address), sample_edge, data,
                       log_sample_value);
      if (context_text.len() != 0) text = {text, ", ", context_text};
      report_error(text);
    end
    if (link >= 0 && log_violation_edge != sample_edge + longint'(vector_offset))
      report_error($sformatf("violation placed for edge %0d came at edge %0d", sample_edge + longint'(vector_offset),
                             log_violation_edge));
    log_read_edge = sample_edge;
    log_sample_edge = -1;
  endtask

  // APB read edge
  //
  // STATUS bit 0 is vec_link_up, so a STATUS read placed against the edge at
  // which vec_link_up rises shows whether the core domain performs the read at
  // or after that edge. Each probe takes one core reset, released so that the
  // rise comes a chosen number of edges after the read's setup edge, and a
  // binary search finds the offset. The tables are empty afterwards.
  task automatic measure_read_edge();
    int low;
    int high;
    if (PCLK_PERIOD / clk_period != $floor(PCLK_PERIOD / clk_period))
      report_fatal("the log run needs a pclk period of whole clk periods");
    low = 0;
    high = READ_EDGE_LIMIT;
    while (high - low > 1) begin
      int probe;
      real fall_time;
      real setup_time;
      real release_time;
      longint setup_edge;
      longint rise_edge;
      longint release_edge;
      logic [31:0] data;
      bit error;
      bit aborted;
      probe = (low + high) / 2;
      @(negedge pclk);
      fall_time = $realtime;
      assert_core_reset();
      setup_time = fall_time + PCLK_PERIOD / 2.0
                   + PCLK_PERIOD * $ceil((core_reset_length() + (link_up_cycles + READ_EDGE_LIMIT + 16) * clk_period)
                                         / PCLK_PERIOD);
      setup_edge = edges_before(setup_time);
      rise_edge = setup_edge + longint'(probe);
      release_edge = rise_edge - 1 - longint'(link_up_cycles);
      // Released a tenth of a period after the edge, as at power-on
      release_time = (real'(release_edge) - 0.4) * clk_period;
      wait_until(release_time);
      release_core_reset();
      if (rst_rise_edge != release_edge)
        report_fatal($sformatf("rst_n released after edge %0d, planned after %0d", rst_rise_edge, release_edge));
      wait_until(setup_time - PCLK_PERIOD / 2.0);
      apb_transfer(1'b0, REG_STATUS, '0, 1'b1, data, error, aborted);
      if (error || aborted) report_fatal("STATUS read during the clear failed");
      wait_link_up();
      if (link_up_edge + 1 != rise_edge)
        report_fatal($sformatf("vec_link_up rose at edge %0d, planned at %0d", link_up_edge + 1, rise_edge));
      if (data[0]) low = probe;
      else high = probe;
    end
    if (low == 0 || high == READ_EDGE_LIMIT)
      report_fatal($sformatf("APB read edge not found within %0d edges of the setup edge", READ_EDGE_LIMIT));
    read_edge_offset = low;
    read_edge_known = 1'b1;
    $display("%t APB reads are performed %0d clk edges after their setup edge", $realtime, read_edge_offset);
  endtask

  // Read the whole log and compare it with the model
  task automatic check_log();
    logic [31:0] data;
    int held;
    log_read(REG_LOG_COUNT, data, "");
    check_irq_state();
    held = log_model.size();
    for (int entry = 0; entry < held; entry++) log_read(REG_LOG_DATA, data, $sformatf("entry %0d", entry));
    log_read(REG_LOG_DATA, data, "after the log was read out");
    log_read(REG_LOG_COUNT, data, "after the log was read out");
  endtask

  // Bring the log to a number of entries with single violations on one link
  task automatic fill_log(int held);
    logic [31:0] data;
    int cycles;
    while (log_model.size() > held) log_read(REG_LOG_DATA, data, "");
    for (int count = log_model.size(); count < held; count++)
      source[0].push_back(violation_pool[count % violation_pool.size()]);
    wait_drained(200);
    cycles = 0;
    while (log_input != '0 || log_drops_next != 0) begin
      @(posedge clk);
      cycles++;
      if (cycles > 4) report_fatal("the log model did not settle");
    end
    if (log_model.size() != held)
      report_error($sformatf("log holds %0d entries after filling to %0d", log_model.size(), held));
  endtask

  function automatic string offset_text(int offset);
    if (offset == 0) return "at the read's edge";
    if (offset == -1) return "1 edge before the read";
    if (offset == 1) return "1 edge after the read";
    if (offset < 0) return $sformatf("%0d edges before the read", -offset);
    return $sformatf("%0d edges after the read", offset);
  endfunction

  // One read of a log register against a violation at each edge from
  // first_offset to last_offset after it, each from a log of the given size
  // with the overflow bit clear. With a full log, LOG_COUNT is read again once
  // the violation has settled, and the model then takes the design's count,
  // so that one miss gives one error.
  task automatic log_read_around(logic [15:0] address, int held, int first_offset, int last_offset);
    logic [31:0] data;
    for (int offset = first_offset; offset <= last_offset; offset++) begin
      int link;
      link = (offset + LINKS) % LINKS;
      fill_log(held);
      if (log_overflow) apb_write(REG_IRQ_STATUS, 32'h2);
      log_read(address, data, $sformatf("%0d entries held and a violation %s", held, offset_text(offset)), link,
               violation_pool[(offset + LINKS) % violation_pool.size()], offset);
      if (held == LOG_DEPTH) begin
        log_read(REG_LOG_COUNT, data, $sformatf("after a %s read at edge %0d, full log, violation at edge %0d",
                                                log_register_name(address), log_read_edge, log_violation_edge));
        while (log_model.size() > int'(data[4:0])) void'(log_model.pop_back());
        if (int'(data[31:16]) > log_drops) begin
          log_drops = int'(data[31:16]);
          log_overflow = 1'b1;
        end
      end
    end
  endtask

  // Load queued headers on every link at once, so that their vectors leave together
  function automatic void load_links(int count, int violation_percent);
    for (int link = 0; link < LINKS; link++)
      for (int entry = 0; entry < count; entry++)
        if (int'($urandom_range(99, 0)) < violation_percent)
          source[link].push_back(violation_pool[$urandom_range(violation_pool.size() - 1, 0)]);
        else
          source[link].push_back(normal_pool[$urandom_range(normal_pool.size() - 1, 0)]);
  endfunction

  task automatic run_log();
    logic [31:0] data;
    real length;
    configure_scheduler(CREDIT_LIMIT, CREDIT_LIMIT, 1, 2);
    gap_percent = 0;
    for (int link = 0; link < LINKS; link++) credit_pause[link] = 1'b1;
    power_on("routes", 1'b0, 1'b0);
    if (violation_pool.size() == 0 || normal_pool.size() == 0)
      report_fatal("routes holds no violation or no routed header");
    measure_read_edge();
    apply_setup();
    $display("%t setup list applied", $realtime);
    log_model_on = 1'b1;
    apb_write(REG_IRQ_ENABLE, 32'h3);

    // Several slices in one cycle, from the reset priority on
    load_links(3, 60);
    wait_sent(200);
    wait_clk(10);
    for (int link = 0; link < LINKS; link++) credit_pause[link] = 1'b0;
    wait_drained(400);
    $display("%t lockstep vectors: %0d entries logged, %0d dropped", $realtime, log_model.size(), log_drops);
    check_log();

    // The log fills and overflows
    load_links(6, 100);
    wait_drained(400);
    for (int count = 0; count < 14; count++) source[5].push_back(violation_pool[count % violation_pool.size()]);
    gap_percent = 50;
    gap_max = 4;
    wait_drained(400);
    $display("%t overflow: %0d entries logged, %0d dropped", $realtime, log_model.size(), log_drops);
    apb_write(REG_IRQ_ENABLE, 32'h0);
    check_irq_state();
    apb_write(REG_IRQ_ENABLE, 32'h2);
    check_irq_state();
    apb_write(REG_IRQ_STATUS, 32'h1);
    check_irq_state();
    apb_write(REG_IRQ_STATUS, 32'h2);
    check_irq_state();
    apb_write(REG_IRQ_ENABLE, 32'h1);
    check_irq_state();
    check_log();
    apb_write(REG_LOG_COUNT, 32'hFFFF_FFFF);
    log_read(REG_LOG_COUNT, data, "after the drops were cleared");
    check_irq_state();

    // Reads while entries arrive, one violation at a time
    background_pool = normal_pool;
    gap_percent = 30;
    background_on = 1'b1;
    fork
      begin
        for (int count = 0; count < 24; count++) begin
          int link;
          link = int'($urandom_range(LINKS - 1, 0));
          source[link].push_front(violation_pool[$urandom_range(violation_pool.size() - 1, 0)]);
          wait_clk(int'($urandom_range(90, 40)));
        end
      end
      begin
        for (int count = 0; count < 40; count++) log_read(REG_LOG_DATA, data, "during traffic");
      end
    join
    background_on = 1'b0;
    wait_drained(400);
    if (log_drops != 0) report_error("the model dropped entries while single violations were read");
    check_log();

    // Reads against a violation at each edge around them. An entry is held
    // from the edge after its violation and a drop counted one edge later, so
    // each run of offsets crosses the edge at which the read first sees it.
    // Against a full log, a LOG_DATA read frees the place for an entry due one
    // edge after the read or later.
    gap_percent = 0;
    log_read_around(REG_LOG_DATA, 0, -3, 0);
    log_read_around(REG_LOG_COUNT, 0, -3, 0);
    log_read_around(REG_IRQ_STATUS, 0, -3, 0);
    log_read_around(REG_LOG_DATA, LOG_DEPTH, -2, 1);
    log_read_around(REG_LOG_COUNT, LOG_DEPTH, -4, -1);
    log_read_around(REG_IRQ_STATUS, LOG_DEPTH, -4, -1);
    $display("%t reads around single violations: %0d entries held, %0d dropped", $realtime, log_model.size(),
             log_drops);
    check_log();
    apb_write(REG_LOG_COUNT, 32'h0);
    apb_write(REG_IRQ_STATUS, 32'h2);

    // Drop counter saturates
    background_pool = violation_pool;
    background_on = 1'b1;
    wait_clk(65536 / LINKS + 400);
    background_on = 1'b0;
    wait_drained(400);
    $display("%t saturation: %0d entries logged, %0d dropped", $realtime, log_model.size(), log_drops);
    if (log_drops != 65535) report_error($sformatf("the model counted only %0d drops", log_drops));
    check_log();
    apb_write(REG_IRQ_STATUS, 32'h2);
    check_irq_state();

    // Violations on every link and edge into a core reset, with entries and
    // drops on their way, leave nothing in the log
    length = core_reset_length();
    auto_hold = 1'b1;
    cleared_after_reset = 1'b1;
    background_on = 1'b1;
    while (log_model.size() < 4) @(posedge clk);
    @(negedge clk);
    #(clk_period / 4.0);
    assert_core_reset();
    background_on = 1'b0;
    wait_until($realtime + length);
    release_core_reset();
    if (log_violation_edge < rst_fall_edge)
      report_error($sformatf("no violation at edge %0d, the last before rst_n fell (last at edge %0d)",
                             rst_fall_edge, log_violation_edge));
    wait_pclk(2);
    apb_read_check(REG_LOG_COUNT, '0);
    apb_read_check(REG_IRQ_STATUS, '0);
    apb_read_check(REG_LOG_DATA, '0);
    $display("%t violations up to edge %0d, rst_n low after edge %0d: log empty after the reset", $realtime,
             log_violation_edge, rst_fall_edge);
    wait_link_up();
    apb_read_check(REG_LOG_COUNT, '0);
    apb_read_check(REG_IRQ_STATUS, '0);
    if (apb_irq !== 1'b0) report_error("apb_irq high after a core reset");
  endtask

  task automatic run_apb();
    logic [31:0] value;
    logic [63:0] readback_before;
    logic [15:0] unused_addresses [$];
    logic [15:0] read_only [$];
    logic [15:0] writable [$];
    logic [15:0] address;
    configure_scheduler(8, CREDIT_LIMIT, 1, 16);
    gap_percent = 20;
    gap_max = 3;
    power_on("windows", 1'b0, 1'b0);

    // Reset values
    apb_read_check(REG_ID, ID_VALUE);
    apb_read_check(REG_STATUS, 32'h1);
    apb_read_check(REG_IRQ_STATUS, '0);
    apb_read_check(REG_IRQ_ENABLE, '0);
    apb_read_check(REG_LOG_DATA, '0);
    apb_read_check(REG_LOG_COUNT, '0);
    apb_read_check(REG_READBACK_LO, '0);
    apb_read_check(REG_READBACK_HI, '0);
    check_registers();
    if (apb_irq !== 1'b0) report_error("apb_irq high after reset");

    // Read and write behavior of every RW register, with bits 1:0 of the address ignored
    writable.push_back(REG_IRQ_ENABLE);
    for (int offset = 0; offset < 8; offset++) writable.push_back(REG_STAGE0 + 16'(4*offset));
    for (int offset = 0; offset < 16; offset++) writable.push_back(REG_PORT_A + 16'(4*offset));
    for (int offset = 0; offset < 16; offset++) writable.push_back(REG_PART + 16'(4*offset));
    for (int offset = 0; offset < 4; offset++) writable.push_back(REG_MC_BASE + 16'(4*offset));
    foreach (writable[index]) begin
      address = writable[index];
      apb_write(address, 32'hFFFF_FFFF);
      apb_read_check(address, register_mask(address));
      value = $urandom;
      apb_write(address + 16'($urandom_range(3, 1)), value);
      apb_read_check(address, value & register_mask(address));
    end
    check_registers();

    // Read-only registers ignore writes
    read_only = '{REG_ID, REG_STATUS, REG_LOG_DATA, REG_READBACK_LO, REG_READBACK_HI};
    foreach (read_only[index]) begin
      logic [31:0] unused;
      bit error;
      bit aborted;
      apb_read(read_only[index], value);
      apb_transfer(1'b1, read_only[index], ~value, 1'b0, unused, error, aborted);
      apb_read_check(read_only[index], value);
    end
    apb_write(REG_IRQ_STATUS, 32'hFFFF_FFFF);
    apb_read_check(REG_IRQ_STATUS, '0);

    // Unused addresses: every word of pages 0 to 3 that the register list
    // does not name, and in the pages one bit away from pages 0 to 3 and in
    // page 255 the offset of a register of the page with the same two low
    // bits, read and written with random bits 1:0
    for (int word = 0; word < 256; word++) begin
      address = 16'(4 * word);
      if (!is_listed(address)) unused_addresses.push_back(address);
    end
    for (int page = 4; page < 256; page++) begin
      logic [15:0] listed [$];
      if ($countones(page & 8'hFC) != 1 && page != 255) continue;
      for (int word = 0; word < 64; word++) begin
        address = {8'(page % 4), 8'(4 * word)};
        if (is_listed(address)) listed.push_back(address);
      end
      unused_addresses.push_back({8'(page), listed[(page / 4) % listed.size()][7:0]});
    end
    foreach (unused_addresses[index]) begin
      if (is_listed(unused_addresses[index])) report_error($sformatf("unused address %h is listed", unused_addresses[index]));
      apb_expect_error(1'b0, unused_addresses[index] | 16'($urandom_range(3, 0)), '0);
      apb_expect_error(1'b1, unused_addresses[index] | 16'($urandom_range(3, 0)), $urandom);
    end
    check_registers();
    apb_read_check(REG_ID, ID_VALUE);

    // Settings back to zero, then the setup and its traffic
    for (address = REG_PORT_A; address < REG_PORT_A + 16'h40; address += 16'h4) apb_write(address, '0);
    for (address = REG_PART; address < REG_PART + 16'h40; address += 16'h4) apb_write(address, '0);
    for (address = REG_MC_BASE; address <= REG_WIN_GRANULE; address += 16'h4) apb_write(address, '0);
    apb_write(REG_IRQ_ENABLE, '0);
    apply_setup();
    send_on_own_links();
    wait_drained(record_count * 16 + 4000);

    // Bad table commands complete with an error and change nothing
    check_readback(3, TABLE_WINDOW, 0, 1);
    readback_before = readback_shadow;
    for (int word = 0; word < 8; word++) apb_write(REG_STAGE0 + 16'(4*word), $urandom);
    for (int operation = 0; operation < 2; operation++) begin
      for (int code = 5; code < 8; code++) begin
        apb_expect_error(1'b1, REG_TABLE_CMD, table_command(operation == 1, code, 0, 0, 1));
        apb_expect_error(1'b1, REG_TABLE_CMD, table_command(operation == 1, code, 3, 0, 6));
      end
      for (int code = 0; code < TABLES; code++) begin
        if (table_rows(code) < 256) begin
          apb_expect_error(1'b1, REG_TABLE_CMD, table_command(operation == 1, code, table_rows(code), 0, 2));
          apb_expect_error(1'b1, REG_TABLE_CMD, table_command(operation == 1, code, 255, 0, 7));
        end
        if (code != TABLE_WINDOW)
          for (int word = 1; word < 4; word++)
            apb_expect_error(1'b1, REG_TABLE_CMD, table_command(operation == 1, code, word, word, 4));
      end
    end
    apb_read_check(REG_READBACK_LO, readback_before[31:0]);
    apb_read_check(REG_READBACK_HI, readback_before[63:32]);
    for (int code = 0; code < TABLES; code++)
      for (int row = 0; row < 4; row++)
        check_readback((code + row) % LINKS, code, row, readback_word(code, row, row));
    for (int word = 0; word < 4; word++) check_readback(word, TABLE_WINDOW, 0, word);
    check_registers();
    send_on_own_links();
    wait_drained(record_count * 16 + 4000);
  endtask

  task automatic run_reset_core();
    real length;
    real release_time;
    int code;
    int row;
    int skip;
    logic [63:0] row_value;
    logic [31:0] data;
    logic [31:0] unused;
    bit error;
    bit aborted;
    configure_scheduler(16, CREDIT_LIMIT, 1, 16);
    gap_percent = 20;
    gap_max = 3;
    power_on("windows", 1'b0, 1'b1);
    length = core_reset_length();
    auto_hold = 1'b1;
    background_pool = all_pool;
    background_on = 1'b1;
    skip = first_narrow_row_write(code, row, row_value);
    if (skip < 0) report_fatal("the windows setup writes no narrow table row");

    for (int event_index = 0; event_index < 3; event_index++) begin
      // Traffic after the second reset waits for the setup, and after the
      // others it is meant for the cleared station
      cleared_after_reset = event_index != 1;

      // Mid-traffic reset released just after a falling edge of pclk
      release_time = next_pclk_fall($realtime + length + (200 + $urandom_range(200, 0)) * clk_period) + 1.3;
      wait_until(release_time - length);
      $display("%t core reset %0d, %0.1f ns", $realtime, event_index, length);
      assert_core_reset();
      fork
        #(length) release_core_reset();
        begin
          // An access well inside the reset, after the APB side has seen it
          wait_until(next_pclk_fall($realtime + 2.0 * PCLK_PERIOD));
          if (event_index == 1) apb_expect_error(1'b0, REG_ID, '0);
          else apb_expect_error(1'b1, REG_PORT_A + 16'h8, 32'h0000_1234);
        end
      join
      if (event_index == 0) begin
        // A write in the first pclk cycle, which check_registers confirms
        wait_until(release_time);
        apb_transfer(1'b1, REG_IRQ_ENABLE, 32'h1, 1'b1, unused, error, aborted);
        if (!error) note_write(REG_IRQ_ENABLE, 32'h1);
        $display("%t first access after the reset: apb_pslverr %b", $realtime, error);
      end else begin
        // First pclk cycle after the reset. The APB side may still see the reset
        // then, so either outcome is taken, but it must be consistent.
        wait_until(release_time);
        apb_transfer(1'b0, REG_ID, '0, 1'b1, data, error, aborted);
        if (!error && data !== ID_VALUE)
          report_error($sformatf("ID read in the first cycle after the reset gave %h", data));
        $display("%t first access after the reset: apb_pslverr %b", $realtime, error);

        // STATUS during the clear
        if (!vec_link_up) begin
          apb_read(REG_STATUS, data);
          if (!vec_link_up && data !== 32'h0)
            report_error($sformatf("STATUS %h while the slices clear their tables", data));
        end
      end

      if (event_index == 1) begin
        // Table write issued while the slices clear, then read back
        apb_write(REG_STAGE0, row_value[31:0]);
        apb_write(REG_STAGE0 + 16'h4, row_value[63:32]);
        if (vec_link_up) report_error("the clear after reset finished before the table write was issued");
        apb_transfer(1'b1, REG_TABLE_CMD, table_command(1'b0, code, row, 0, 0), 1'b0, unused, error, aborted);
        if (error) report_error("table write issued during the clear completed with apb_pslverr");
        else note_write(REG_TABLE_CMD, table_command(1'b0, code, row, 0, 0));
        if (!vec_link_up) report_error("table write completed before the clear finished");
        check_readback(5, code, row, 0);
        apply_setup(skip);
      end else if (event_index == 2) begin
        // Read-back issued while the slices clear returns the cleared row
        if (vec_link_up) report_error("the clear after reset finished before the read-back was issued");
        check_readback(6, code, row, 0);
        wait_link_up();
        check_registers();
      end else begin
        wait_link_up();
        check_registers();
      end
      hold_after_reset = 1'b0;
      wait_clk(300);
    end

    // Full rate again
    gap_percent = 0;
    return_min = 1;
    return_max = 2;
    check_full_rate(400);
    background_on = 1'b0;
    wait_drained(4000);
    $display("%t %0d headers dropped by resets", $realtime, total(dropped));
  endtask

  // One APB-to-core transfer of each kind that the APB reset run interrupts
  task automatic apb_kind_transfer(int kind, int code, int row, int port, logic [31:0] stage_value,
                                   bit start_now, output bit error, output bit aborted);
    logic [31:0] unused;
    case (kind)
      0: apb_transfer(1'b1, REG_STAGE0 + 16'h1C, stage_value, start_now, unused, error, aborted);
      1: apb_transfer(1'b1, REG_PORT_A + 16'(8*port), shadow_value(REG_PORT_A + 16'(8*port)), start_now,
                      unused, error, aborted);
      2: apb_transfer(1'b1, REG_TABLE_CMD, table_command(1'b0, code, row, 0, 0), start_now, unused, error,
                      aborted);
      3: apb_transfer(1'b1, REG_TABLE_CMD, table_command(1'b1, code, row, 0, 2), start_now, unused, error,
                      aborted);
      default: apb_transfer(1'b0, REG_ID, '0, start_now, unused, error, aborted);
    endcase
  endtask

  task automatic run_reset_apb();
    int durations [5];
    int code;
    int row;
    int port;
    logic [31:0] data;
    logic [31:0] unused;
    logic [31:0] old_value;
    logic [31:0] new_value;
    bit error;
    bit aborted;
    bit irq_expected;
    configure_scheduler(8, CREDIT_LIMIT, 1, 16);
    gap_percent = 20;
    gap_max = 3;
    power_on("windows", 1'b0, 1'b1);
    background_pool = all_pool;
    background_on = 1'b1;

    // Violations keep the log from emptying, so apb_irq stays high
    apb_write(REG_IRQ_ENABLE, 32'h1);
    wait_clk(400);
    apb_read(REG_IRQ_STATUS, data);
    irq_expected = data[0];
    if (!irq_expected) report_error("the windows traffic left the violation log empty");

    // Narrow row to rewrite with its own content
    code = TABLE_BUS0;
    row = 0;
    for (int candidate = TABLE_GROUP; candidate >= TABLE_BUS0; candidate--)
      for (int index = 0; index < table_rows(candidate); index++)
        if (table_written[candidate][index]) begin
          code = candidate;
          row = index;
        end
    port = int'($urandom_range(7, 0));

    for (int kind = 0; kind < 5; kind++) begin
      // Undisturbed length of this kind of transfer
      if (kind == 2) begin
        apb_write(REG_STAGE0, table_shadow[code][row][31:0]);
        apb_write(REG_STAGE0 + 16'h4, table_shadow[code][row][63:32]);
      end
      apb_kind_transfer(kind, code, row, port, shadow_value(REG_STAGE0 + 16'h1C), 1'b0, error, aborted);
      if (error || aborted) report_error($sformatf("transfer of kind %0d failed", kind));
      durations[kind] = apb_cycles;
      if (kind == 3) readback_shadow = table_shadow[code][row][63:0];

      for (int offset = 0; offset <= durations[kind]; offset++) begin
        real fall_time;
        old_value = shadow_value(REG_STAGE0 + 16'h1C);
        new_value = $urandom;
        @(negedge pclk);
        fall_time = $realtime + PCLK_PERIOD / 2.0 + offset * PCLK_PERIOD + 2.9;
        fork
          begin
            apb_kind_transfer(kind, code, row, port, new_value, 1'b1, error, aborted);
            if (!aborted && error) report_error($sformatf("transfer of kind %0d failed", kind));
          end
          begin
            wait_until(fall_time);
            assert_apb_reset();
            // Two synchronizer flops, then the synchronous reset of the pclk registers
            repeat (APB_RESET_EDGES) @(posedge pclk);
            #(APB_SAMPLE_DELAY);
            if (apb_irq !== 1'b0)
              report_error($sformatf("apb_irq high %0d pclk edges into an APB reset", APB_RESET_EDGES));
            wait_until(fall_time + APB_RESET_CYCLES * PCLK_PERIOD - 0.1);
            if (apb_irq !== 1'b0) report_error("apb_irq high at the end of an APB reset");
            #(0.1);
            release_apb_reset();
          end
        join

        // First pclk cycle after the reset
        case (kind)
          0: begin
            apb_transfer(1'b0, REG_STAGE0 + 16'h1C, '0, 1'b1, data, error, aborted);
            if (error || (data !== old_value && data !== new_value))
              report_error($sformatf("STAGE7 %h after an APB reset at offset %0d, expected %h or %h (error %b)",
                                     data, offset, old_value, new_value, error));
            register_shadow[REG_STAGE0 + 16'h1C] = data;
          end
          1: begin
            apb_transfer(1'b0, REG_PORT_A + 16'(8*port), '0, 1'b1, data, error, aborted);
            if (error || data !== shadow_value(REG_PORT_A + 16'(8*port)))
              report_error($sformatf("PORT_A %h after an APB reset at offset %0d (error %b)", data, offset, error));
          end
          2: begin
            apb_transfer(1'b1, REG_TABLE_CMD, table_command(1'b1, code, row, 0, offset % LINKS), 1'b1, unused,
                         error, aborted);
            if (error) report_error($sformatf("read-back after an APB reset at offset %0d failed", offset));
            apb_read(REG_READBACK_LO, data);
            if (data !== table_shadow[code][row][31:0])
              report_error($sformatf("row read back as %h after an APB reset at offset %0d", data, offset));
          end
          3: begin
            apb_transfer(1'b0, REG_READBACK_LO, '0, 1'b1, data, error, aborted);
            if (error || (data !== readback_shadow[31:0] && data !== table_shadow[code][row][31:0]))
              report_error($sformatf("READBACK_LO %h after an APB reset at offset %0d (error %b)",
                                     data, offset, error));
          end
          default: begin
            apb_transfer(1'b0, REG_ID, '0, 1'b1, data, error, aborted);
            if (error || data !== ID_VALUE)
              report_error($sformatf("ID %h after an APB reset at offset %0d (error %b)", data, offset, error));
          end
        endcase
        wait_pclk(8);
        if (apb_irq !== irq_expected)
          report_error($sformatf("apb_irq %b after an APB reset, expected %b", apb_irq, irq_expected));
      end
      $display("%t APB reset over each of %0d cycles of transfer kind %0d", $realtime, durations[kind] + 1, kind);
    end
    check_registers();
    background_on = 1'b0;
    wait_drained(4000);

    // Read-backs held by the clear after a core reset, abandoned near its end
    for (int step = 0; step < 10; step++) abandoned_readback(step);
    background_pool = cleared_pool;
    background_on = 1'b1;
    wait_clk(200);
    background_on = 1'b0;
    wait_drained(4000);
  endtask

  // A read-back issued while the slices clear their tables waits for the
  // clear, and an APB reset abandons it. The reset reaches the APB side's
  // registers at the third pclk edge, which each step places one clk cycle
  // later against the end of the clear, from about eight cycles before
  // vec_link_up rises to one after. Whether or not the read-back is done, no
  // link but the one read may drop hdr_ready for it.
  task automatic abandoned_readback(int step);
    real length;
    real release_time;
    real up_time;
    real apb_edge;
    real presetn_fall;
    int slice;
    logic [LINKS-1:0] seen_high;
    logic [31:0] unused;
    logic [31:0] data;
    bit error;
    bit aborted;
    length = core_reset_length();
    slice = (3 * step + 1) % LINKS;
    release_time = next_pclk_fall($realtime + length + 2.0 * PCLK_PERIOD) + 0.7 + step * clk_period;
    wait_until(release_time - length);
    assert_core_reset();
    wait_until(release_time);
    release_core_reset();

    // vec_link_up rises as long after rst_n as it did at power-on
    up_time = (real'(rst_rise_edge + longint'(link_up_cycles)) - 0.5) * clk_period;
    apb_edge = PCLK_PHASE + PCLK_PERIOD * $ceil((up_time - 8.6 * clk_period - PCLK_PHASE) / PCLK_PERIOD);
    presetn_fall = apb_edge - 2.5 * PCLK_PERIOD;
    fork
      begin
        wait_until(release_time + 6.0 * PCLK_PERIOD);
        apb_transfer(1'b1, REG_TABLE_CMD, table_command(1'b1, TABLE_WINDOW, 0, 0, slice), 1'b0, unused,
                     error, aborted);
        if (!aborted) report_error("a read-back held by the clear completed before the APB reset");
      end
      begin
        wait_until(presetn_fall);
        assert_apb_reset();
        wait_until(presetn_fall + APB_RESET_CYCLES * PCLK_PERIOD);
        release_apb_reset();
        apb_transfer(1'b0, REG_ID, '0, 1'b1, data, error, aborted);
        if (error || data !== ID_VALUE)
          report_error($sformatf("ID %h in the first cycle after an APB reset (error %b)", data, error));
      end
      begin
        seen_high = '0;
        wait_link_up();
        repeat (40) begin
          @(negedge clk);
          for (int link = 0; link < LINKS; link++) begin
            if (hdr_ready[link])
              seen_high[link] = 1'b1;
            else if (seen_high[link] && link != slice)
              report_error($sformatf("link %0d dropped hdr_ready after a read-back of slice %0d was abandoned",
                                     link, slice));
          end
        end
        if (seen_high != '1) report_error($sformatf("hdr_ready %b 40 cycles after vec_link_up rose", seen_high));
      end
    join
    $display("%t read-back of slice %0d abandoned %0.1f ns before vec_link_up", $realtime, slice,
             up_time - apb_edge);
    apb_read_check(REG_READBACK_LO, '0);
    apb_read_check(REG_STATUS, 32'h1);
  endtask

  // Random APB activity that leaves the lookup state alone
  task automatic random_apb();
    logic [31:0] data;
    logic [31:0] unused;
    bit error;
    bit aborted;
    stage_trusted = 1'b0;
    while (!apb_activity_stop) begin
      if (!presetn) begin
        @(negedge pclk);
        continue;
      end
      case ($urandom_range(5, 0))
        0: apb_transfer(1'b1, REG_STAGE0 + 16'(4 * $urandom_range(7, 0)), $urandom, 1'b0, unused, error, aborted);
        1: apb_transfer(1'b1, REG_IRQ_ENABLE, $urandom, 1'b0, unused, error, aborted);
        2: apb_transfer(1'b1, REG_TABLE_CMD, table_command(1'b1, $urandom_range(4, 0), $urandom_range(63, 0), 0,
                                                             $urandom_range(7, 0)), 1'b0, unused, error, aborted);
        3: apb_transfer(1'b0, REG_LOG_DATA, '0, 1'b0, data, error, aborted);
        4: apb_transfer(1'b1, REG_IRQ_STATUS, 32'h2, 1'b0, unused, error, aborted);
        default: apb_transfer(1'b0, REG_LOG_COUNT, '0, 1'b0, data, error, aborted);
      endcase
    end
  endtask

  task automatic run_reset_both();
    real core_length;
    real apb_length;
    real start;
    real core_start;
    real core_end;
    real apb_start;
    real apb_end;
    real last_end;
    logic [31:0] data;
    bit error;
    bit aborted;
    configure_scheduler(16, CREDIT_LIMIT, 1, 12);
    gap_percent = 20;
    gap_max = 3;
    power_on("windows", 1'b0, 1'b1);
    core_length = core_reset_length();
    apb_length = APB_RESET_CYCLES * PCLK_PERIOD;
    auto_hold = 1'b1;
    cleared_after_reset = 1'b1;
    background_pool = all_pool;

    for (int order = 0; order < 3; order++) begin
      // Random state: traffic with random gaps and random APB activity
      gap_percent = int'($urandom_range(60, 0));
      return_max = int'($urandom_range(20, 1));
      background_on = 1'b1;
      apb_activity_stop = 1'b0;
      start = $realtime + (300 + $urandom_range(300, 0)) * clk_period + $urandom_range(999, 0) / 1000.0;
      case (order)
        0: begin
          core_start = start;
          apb_start = start;
        end
        1: begin
          core_start = start;
          apb_start = start + core_length - apb_length + 6.3;
        end
        default: begin
          apb_start = start;
          core_start = start + apb_length - 18.4;
        end
      endcase
      core_end = core_start + core_length;
      apb_end = apb_start + apb_length;
      last_end = core_end > apb_end ? core_end : apb_end;
      $display("%t joint reset, order %0d: rst_n %0.1f to %0.1f ns, presetn %0.1f to %0.1f ns", $realtime,
               order, core_start, core_end, apb_start, apb_end);
      fork
        random_apb();
        begin
          wait_until(core_start);
          assert_core_reset();
          wait_until(core_end);
          release_core_reset();
        end
        begin
          wait_until(apb_start);
          assert_apb_reset();
          wait_until(apb_end);
          release_apb_reset();
        end
        begin
          wait_until(start);
          apb_activity_stop = 1'b1;
        end
      join

      // First pclk cycle after the later reset
      wait_until(last_end);
      apb_transfer(1'b0, REG_ID, '0, 1'b1, data, error, aborted);
      if (!error && data !== ID_VALUE)
        report_error($sformatf("ID read in the first cycle after a joint reset gave %h", data));

      wait_link_up();
      apb_read_check(REG_IRQ_STATUS, '0);
      apb_read_check(REG_LOG_COUNT, '0);
      apb_read_check(REG_STATUS, 32'h1);
      check_registers();
      if (apb_irq !== 1'b0) report_error("apb_irq high after a joint reset");
      hold_after_reset = 1'b0;
      gap_percent = 0;
      return_min = 1;
      return_max = 2;
      check_full_rate(300);
    end
    background_on = 1'b0;
    wait_drained(4000);
    $display("%t %0d headers dropped by resets", $realtime, total(dropped));
  endtask

  // Lookups with the station settings at their reset values. The case set
  // writes the tables and port settings only, because any station write
  // loads the settings into the slices and would hide a wrong reset value.
  task automatic run_reset_settings();
    logic [15:0] station_registers [4];
    configure_scheduler(8, CREDIT_LIMIT, 1, 12);
    gap_percent = 20;
    gap_max = 3;
    station_registers = '{REG_MC_BASE, REG_MC_CTRL, REG_WIN_BOUNDARY, REG_WIN_GRANULE};
    power_on("reset_settings", 1'b0, 1'b0);
    for (int index = 0; index < setup_count; index++)
      if ({setup_writes[index][47:34], 2'b00} >= REG_MC_BASE && {setup_writes[index][47:34], 2'b00} <= REG_WIN_GRANULE)
        report_fatal($sformatf("the reset_settings setup writes station register %h", setup_writes[index][47:32]));

    // After power-up
    apply_setup();
    send_on_own_links();
    wait_drained(record_count * 16 + 4000);
    $display("%t lookups after power-up checked", $realtime);

    // After a core reset that follows nonzero station settings
    apb_write(REG_MC_BASE, 32'h0000_0ABC);
    apb_write(REG_MC_CTRL, 32'h0008_0301);
    apb_write(REG_WIN_BOUNDARY, 32'h0000_1000);
    apb_write(REG_WIN_GRANULE, 32'h0000_0A02);
    wait_clk(20);
    assert_core_reset();
    wait_until($realtime + core_reset_length());
    release_core_reset();
    wait_link_up();
    foreach (station_registers[index]) apb_read_check(station_registers[index], '0);
    apply_setup();
    send_on_own_links();
    wait_drained(record_count * 16 + 4000);
    $display("%t lookups after a core reset checked", $realtime);

    // A zero written to a station setting changes no lookup
    apb_write(REG_WIN_GRANULE, '0);
    send_on_own_links();
    wait_drained(record_count * 16 + 4000);
    $display("%t lookups after a zero station write checked", $realtime);
  endtask

  // A core reset of the minimum length that returns the station to its
  // power-up state between two parts of one run
  task automatic restart_core();
    background_on = 1'b0;
    wait_drained(4000);
    assert_core_reset();
    wait_until($realtime + core_reset_length());
    release_core_reset();
    wait_link_up();
    hold_after_reset = 1'b0;
    $display("%t station reset between the parts of the run", $realtime);
  endtask

  function automatic string setup_offset_text(int offset);
    if (offset < 0) return $sformatf("S-%0d ns", -offset);
    return $sformatf("S+%0d ns", offset);
  endfunction

  // An APB read cut by a core reset must end with apb_pslverr or return what
  // the register held. The read is set up at a falling edge of pclk, so its
  // setup phase is sampled at the next rising edge (S), and rst_n falls a
  // given number of ns from S. Each step starts from a link that is up, with
  // the register written again, because the reset clears it.
  task automatic cut_read(logic [15:0] address, logic [31:0] value, int offset, output bit error);
    real setup_time;
    logic [31:0] data;
    bit aborted;
    wait_link_up();
    if (address != REG_ID) apb_write(address, value);
    wait_pclk(2);
    @(negedge pclk);
    setup_time = $realtime + PCLK_PERIOD / 2.0;
    fork
      apb_transfer(1'b0, address, '0, 1'b1, data, error, aborted);
      begin
        wait_until(setup_time + offset);
        assert_core_reset();
        wait_until(setup_time + offset + CUT_RESET_CYCLES * clk_period);
        release_core_reset();
      end
    join
    if (aborted)
      report_error($sformatf("read of %h cut by rst_n at %s was abandoned", address, setup_offset_text(offset)));
    else if (!error && data !== value)
      report_error($sformatf("read of %h cut by rst_n at %s gave %h without apb_pslverr, expected %h", address,
                             setup_offset_text(offset), data, value));
  endtask

  task automatic run_reset_cut_read();
    logic [15:0] addresses [3];
    logic [31:0] values [3];
    configure_scheduler(8, CREDIT_LIMIT, 1, 4);
    addresses = '{REG_ID, REG_STAGE0 + 16'h14, REG_WIN_BOUNDARY};
    values = '{ID_VALUE, 32'hA5C3_0F96, 32'h0003_C5A1};
    power_on("windows", 1'b0, 1'b0);
    if (CUT_RESET_CYCLES * clk_period < core_reset_length())
      report_fatal("the cut reset is shorter than the minimum core reset");

    foreach (addresses[index]) begin
      string outcomes;
      outcomes = "";
      for (int step = 0; step <= CUT_LAST - CUT_FIRST; step++) begin
        bit error;
        cut_read(addresses[index], values[index], CUT_FIRST + step, error);
        outcomes = {outcomes, error ? "e" : "v"};
      end
      $display("%t read of %h cut by rst_n from %s to %s, e for apb_pslverr and v for the value: %s", $realtime,
               addresses[index], setup_offset_text(CUT_FIRST), setup_offset_text(CUT_LAST), outcomes);
    end

    // A write and a read started as soon as rst_n rises, either of which
    // may be refused
    wait_link_up();
    assert_core_reset();
    wait_until($realtime + core_reset_length());
    release_core_reset();
    apb_write(addresses[1], values[1]);
    apb_read_check(addresses[1], values[1]);
    $display("%t %0d APB accesses refused just after rst_n rose", $realtime, apb_refusals);

    // The station works on after the resets
    wait_link_up();
    apb_read_check(REG_ID, ID_VALUE);
    apb_read_check(REG_STATUS, 32'h1);
    check_registers();
    foreach (cleared_pool[index]) source[record_link(records[cleared_pool[index]])].push_back(cleared_pool[index]);
    wait_drained(4000);
  endtask

  task automatic run_workload();
    bit first_dry;
    longint window_start;
    longint window_end;
    int rate;
    for (int link = 0; link < LINKS; link++) scheduler_entries[link] = 16;
    return_min = 1;
    return_max = 2;
    gap_percent = 0;
    power_on("workload", 1'b0, 1'b1);
    send_on_own_links();

    // Measure from a full pipeline until the first link runs out of headers
    wait_clk(64);
    measured_vectors = 0;
    window_start = clk_edges;
    measuring = 1'b1;
    first_dry = 0;
    while (!first_dry) begin
      @(posedge clk);
      for (int link = 0; link < LINKS; link++)
        if (source[link].size() == 0) first_dry = 1;
    end
    measuring = 1'b0;
    window_end = clk_edges;
    wait_drained(4000);
    if (window_end - window_start < 200)
      report_error($sformatf("measuring window of only %0d cycles", window_end - window_start));
    rate = int'((longint'(measured_vectors) * 1000) / (window_end - window_start));
    $display("%t %0d vectors in %0d cycles", $realtime, measured_vectors, window_end - window_start);
    $display("FIGURE headers_per_kcycle %0d", rate);
    $display("FIGURE latency_cycles %0d", latency_max);
  endtask

  task automatic finish_run();
    for (int link = 0; link < LINKS; link++) begin
      if (scoreboard[link].size() != 0)
        report_error($sformatf("link %0d ends with %0d headers without a vector", link, scoreboard[link].size()));
      $display("link %0d: %0d headers accepted, %0d vectors, %0d dropped by reset", link, accepted[link],
               delivered[link], dropped[link]);
    end
    if (total(accepted) == 0) report_error("no header was accepted");
    $display("FIGURE cycles %0d", clk_edges);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s: %0d errors", test_name, error_count);
    $finish;
  endtask

  // Time-zero state, before reset has acted
  task automatic initialize();
    clk = 1'b0;
    pclk = 1'b0;
    rst_n = 1'b0;
    presetn = 1'b0;
    clk_edges = 0;
    pclk_edges = 0;
    rst_fall_edge = 0;
    rst_rise_edge = 0;
    rst_rise_time = 0.0;
    presetn_events = 0;
    link_down_events = 0;
    hdr_valid = '0;
    hdr_header = '0;
    hdr_tag = '0;
    hdr_port_class = '0;
    vec_credit = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    scan_en = 1'b0;
    scan_in = '0;
    apb_idle_time = -1.0;
    stage_trusted = 1'b1;
    apb_activity_stop = 1'b0;
    apb_refusal_allowed = 1'b0;
    apb_refusals = 0;
    apb_cycles = 0;
    apb_cycles_readback = 0;
    error_count = 0;
    for (int link = 0; link < LINKS; link++) begin
      source[link].delete();
      scoreboard[link].delete();
      credit_due[link].delete();
      presenting[link] = 1'b0;
      presented[link] = 0;
      gap_left[link] = 0;
      outstanding_before[link] = 0;
      accepted[link] = 0;
      delivered[link] = 0;
      dropped[link] = 0;
      scheduler_entries[link] = 16;
      credit_pause[link] = 1'b0;
      credit_owed[link] = 0;
      credit_held[link] = 0;
    end
    link_was_up = 1'b0;
    link_up_edge = 0;
    link_up_cycles = 0;
    return_min = 1;
    return_max = 2;
    gap_percent = 0;
    gap_max = 1;
    traffic_stop = 1'b0;
    auto_hold = 1'b0;
    hold_after_reset = 1'b0;
    cleared_after_reset = 1'b0;
    background_on = 1'b0;
    last_config_edge = 0;
    bubble_writes = 0;
    focus_saved_gap = 0;
    latency_max = 0;
    measuring = 1'b0;
    measured_vectors = 0;
    log_model_on = 1'b0;
    log_violation_edge = -1;
    read_edge_known = 1'b0;
    read_edge_offset = 0;
    clear_core_shadows();
  endtask

  initial begin
    real watchdog_ns;
    $timeformat(-9, 1, " ns", 12);
    initialize();
    if (!$value$plusargs("test=%s", test_name)) test_name = "routes";
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 1.0;
    if (!$value$plusargs("watchdog_ns=%f", watchdog_ns)) watchdog_ns = 400000.0;
    if (!$value$plusargs("cases=%s", case_directory)) case_directory = "tests/cases";
    $display("run %s, clk period %0.3f ns", test_name, clk_period);

    fork
      forever #(clk_period / 2.0) clk = ~clk;
      begin
        #(PCLK_PHASE);
        forever begin
          pclk = ~pclk;
          #(PCLK_PERIOD / 2.0);
        end
      end
      begin
        #(watchdog_ns);
        report_fatal($sformatf("watchdog: run %s still going after %0.0f ns", test_name, watchdog_ns));
      end
    join_none

    case (test_name)
      "routes", "windows": run_case_set(test_name);
      "multicast": begin
        run_mid_traffic(test_name);
        run_phases("shifts");
      end
      "settings", "tables": run_mid_traffic(test_name);
      "backpressure": run_backpressure();
      "log": run_log();
      "apb": run_apb();
      "reset_core": begin
        // Lookups at the settings' reset values from power-up first
        run_reset_settings();
        restart_core();
        run_reset_core();
      end
      "reset_apb": begin
        run_reset_apb();
        run_reset_cut_read();
      end
      "reset_both": run_reset_both();
      "workload": run_workload();
      default: report_fatal($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

endmodule
