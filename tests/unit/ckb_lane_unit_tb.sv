// ============================================================================
// ckb_lane_unit_tb.sv   Unit testbench of one lane
// ============================================================================

`timescale 1ns / 1ps

module ckb_lane_unit_tb;
  import ckb_pkg::*;

  // ==========================================================================
  // Clock, ports and settings
  // ==========================================================================

  logic clk = 1'b0;
  always #0.5 clk = !clk;

  logic        rst_n;
  logic        wr_valid;
  logic [1:0]  wr_op;
  logic        wr_first;
  logic        wr_last;
  logic [7:0]  wr_slot;
  logic [10:0] wr_tag;
  logic [127:0] wr_data;
  logic        wr_credit;
  logic        done_valid;
  logic        done_nospace;
  logic        rd_valid;
  logic [7:0]  rd_slot;
  logic        rd_credit;
  logic        ret_valid;
  logic [127:0] ret_data;
  logic        ret_last;
  logic        ret_credit;
  logic [10:0] free_words;
  logic [3:0]  scan_out;

  ckb_lane dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (4'd0),
    .scan_out     (scan_out),
    .wr_valid     (wr_valid),
    .wr_op        (wr_op),
    .wr_first     (wr_first),
    .wr_last      (wr_last),
    .wr_slot      (wr_slot),
    .wr_tag       (wr_tag),
    .wr_data      (wr_data),
    .wr_credit    (wr_credit),
    .done_valid   (done_valid),
    .done_nospace (done_nospace),
    .rd_valid     (rd_valid),
    .rd_slot      (rd_slot),
    .rd_credit    (rd_credit),
    .ret_valid    (ret_valid),
    .ret_data     (ret_data),
    .ret_last     (ret_last),
    .ret_credit   (ret_credit),
    .free_words   (free_words)
  );

  // Credits reach the sender this many cycles after the lane returns them,
  // as through the spine's registers
  int credit_delay = 2;

  int ret_delay_min = 2;
  int ret_delay_max = 2;
  int send_percent = 100;
  int errors = 0;
  longint cycle = 0;

  // ==========================================================================
  // Reference coding
  // ==========================================================================

  function automatic int delta_width(logic [7:0] delta);
    if (delta == 8'd0) begin
      return 0;
    end
    for (int w = 1; w < 8; w++) begin
      if ($signed(delta) >= -(1 <<< (w - 1)) && $signed(delta) <= (1 <<< (w - 1)) - 1) begin
        return w;
      end
    end
    return 8;
  endfunction

  function automatic int group_width(logic [127:0] group);
    int w;
    w = 0;
    for (int i = 1; i < 8; i++) begin
      int needed;
      needed = delta_width(group[16*i+7 +: 8] - group[14:7]);
      if (needed > w) begin
        w = needed;
      end
    end
    return w;
  endfunction

  // Coded group as the datasheet lays it out, from bit 0 upward
  function automatic logic [131:0] group_code(logic [127:0] group);
    logic [131:0] code;
    int w;
    int place;
    w = group_width(group);
    code = '0;
    code[3:0] = 4'(w);
    code[11:4] = group[14:7];
    place = 12;
    for (int i = 1; i < 8; i++) begin
      logic [7:0] delta;
      delta = group[16*i+7 +: 8] - group[14:7];
      for (int k = 0; k < w; k++) begin
        code[place] = delta[k];
        place++;
      end
    end
    for (int i = 0; i < 8; i++) begin
      code[place +: 8] = {group[16*i+15], group[16*i +: 7]};
      place += 8;
    end
    return code;
  endfunction

  // Random group whose deltas stay within a chosen width
  function automatic logic [127:0] random_group(int max_width);
    logic [127:0] group;
    logic [7:0] base;
    base = 8'($urandom);
    for (int i = 0; i < 8; i++) begin
      logic [7:0] exponent;
      if (i == 0 || max_width == 8) begin
        exponent = (i == 0) ? base : 8'($urandom);
      end else if (max_width == 0) begin
        exponent = base;
      end else begin
        exponent = base + 8'($signed($urandom_range(0, (1 << max_width) - 1)) - (1 <<< (max_width - 1)));
      end
      group[16*i +: 16] = {1'($urandom), exponent, 7'($urandom)};
    end
    return group;
  endfunction

  // ==========================================================================
  // Reference lane state
  // ==========================================================================

  typedef struct {
    logic [7:0]   slot;
    int           start;
    int           length;
    bit           nospace;
  } tile_t;

  typedef struct {
    logic [1:0]   op;
    logic         first;
    logic         last;
    logic [7:0]   slot;
    logic [10:0]  tag;
    logic [127:0] data;
  } entry_t;

  typedef struct {
    logic [127:0] data;
    logic         last;
  } return_t;

  typedef struct {
    bit nospace;
    int free;
    int start;
    int length;
    logic [7:0] slot;
  } done_t;

  int             head = 0;
  tile_t          stack [$];
  logic [127:0]   tile_groups [int][$];
  logic [63:0]    tile_words [int][$];
  bit             resident [int];
  entry_t         write_queue [$];
  logic [7:0]     fetch_queue [$];
  return_t        expected_returns [$];
  done_t          expected_done [$];
  int             done_count = 0;
  int             nospace_count = 0;
  int             return_count = 0;
  int             overlap_cycles = 0;

  // Queues a tile in stream order and works out where it lands. A width of 9
  // gives runs of 132-bit groups broken by one of 125 bits, which drives the
  // packer's fill to its limit.
  task automatic spill_tile(logic [7:0] slot, int groups, int max_width);
    logic [131:0] codes [$];
    logic [63:0] words [$];
    logic [63:0] word;
    int fill;
    int stored;
    tile_t tile;
    done_t done;
    logic [10:0] tag;
    tile_groups[slot] = {};
    tag = {3'($urandom), slot};
    word = '0;
    fill = 0;
    for (int g = 0; g < groups; g++) begin
      logic [127:0] group;
      logic [131:0] code;
      int length;
      entry_t entry;
      group = random_group((max_width == 9) ? ((g % 5 == 4) ? 7 : 8) : max_width);
      code = group_code(group);
      length = 76 + 7 * int'(code[3:0]);
      tile_groups[slot].push_back(group);
      entry = '{op: OP_GROUP, first: (g == 0), last: (g == groups - 1), slot: slot, tag: tag, data: group};
      write_queue.push_back(entry);
      for (int b = 0; b < length; b++) begin
        word[fill] = code[b];
        fill++;
        if (fill == 64) begin
          words.push_back(word);
          word = '0;
          fill = 0;
        end
      end
    end
    if (fill != 0) begin
      words.push_back(word);
    end
    stored = (head + words.size() > LANE_WORDS) ? LANE_WORDS - head : words.size();
    tile = '{slot: slot, start: head, length: stored, nospace: (stored != words.size())};
    stack.push_back(tile);
    tile_words[slot] = words;
    head += stored;
    done = '{nospace: tile.nospace, free: LANE_WORDS - head, start: tile.start, length: stored, slot: slot};
    expected_done.push_back(done);
    resident[slot] = !tile.nospace;
  endtask

  task automatic pop_tile();
    tile_t tile;
    entry_t entry;
    tile = stack.pop_back();
    head -= tile.length;
    resident.delete(tile.slot);
    entry = '{op: OP_POP, first: 1'b0, last: 1'b0, slot: tile.slot, tag: '0, data: '0};
    write_queue.push_back(entry);
  endtask

  task automatic clear_lane();
    entry_t entry;
    stack = {};
    resident.delete();
    head = 0;
    entry = '{op: OP_CLEAR, first: 1'b0, last: 1'b0, slot: '0, tag: '0, data: '0};
    write_queue.push_back(entry);
  endtask

  task automatic fetch_tile(logic [7:0] slot);
    if (!resident.exists(slot) || !resident[slot]) begin
      $fatal(1, "bench fault: slot %0d is not resident", slot);
    end
    fetch_queue.push_back(slot);
    for (int g = 0; g < tile_groups[slot].size(); g++) begin
      return_t expected;
      expected = '{data: tile_groups[slot][g], last: (g == tile_groups[slot].size() - 1)};
      expected_returns.push_back(expected);
    end
  endtask

  // ==========================================================================
  // Bank contents against the stream format
  // ==========================================================================

  function automatic logic [63:0] bank_word(int address);
    int row;
    row = address / 4;
    case (address % 4)
      0:       return dut.u_banks.g_bank[0].u_sram.u_macro.memory[row];
      1:       return dut.u_banks.g_bank[1].u_sram.u_macro.memory[row];
      2:       return dut.u_banks.g_bank[2].u_sram.u_macro.memory[row];
      default: return dut.u_banks.g_bank[3].u_sram.u_macro.memory[row];
    endcase
  endfunction

  task automatic check_stored(done_t done);
    for (int j = 0; j < done.length; j++) begin
      logic [63:0] word;
      word = bank_word(done.start + j);
      if (word !== tile_words[done.slot][j]) begin
        $error("slot %0d word %0d at %0d: stored %h, expected %h", done.slot, j, done.start + j, word, tile_words[done.slot][j]);
        errors++;
      end
    end
  endtask

  // ==========================================================================
  // Drivers and monitors
  // ==========================================================================

  int write_credits;
  int fetch_credits;
  int write_credit_due [$];
  int fetch_credit_due [$];
  longint return_credit_due [$];
  int returns_held;
  longint first_write_cycle;
  longint last_write_cycle;
  longint first_return_cycle;
  longint last_return_cycle;
  int writes_sent;
  longint fetch_sent_cycle;
  longint first_group_cycle;

  task automatic reset_bench();
    write_queue = {};
    fetch_queue = {};
    expected_returns = {};
    expected_done = {};
    stack = {};
    resident.delete();
    head = 0;
    write_credits = LANE_WR_CREDITS;
    fetch_credits = LANE_RD_CREDITS;
    write_credit_due = {};
    fetch_credit_due = {};
    return_credit_due = {};
    returns_held = 0;
  endtask

  always @(posedge clk) begin
    cycle++;

    // Credits coming back
    for (int i = 0; i < write_credit_due.size(); i++) begin
      write_credit_due[i]--;
    end
    while (write_credit_due.size() != 0 && write_credit_due[0] <= 0) begin
      void'(write_credit_due.pop_front());
      write_credits++;
    end
    for (int i = 0; i < fetch_credit_due.size(); i++) begin
      fetch_credit_due[i]--;
    end
    while (fetch_credit_due.size() != 0 && fetch_credit_due[0] <= 0) begin
      void'(fetch_credit_due.pop_front());
      fetch_credits++;
    end
    if (rst_n) begin
      if (wr_credit) begin
        write_credit_due.push_back(credit_delay);
      end
      if (rd_credit) begin
        fetch_credit_due.push_back(credit_delay);
      end
    end

    // Completions
    if (rst_n && done_valid) begin
      done_t done;
      done_count++;
      if (expected_done.size() == 0) begin
        $error("unexpected done at cycle %0d", cycle);
        errors++;
      end else begin
        done = expected_done.pop_front();
        nospace_count += int'(done_nospace);
        if (done_nospace !== done.nospace || free_words !== 11'(done.free)) begin
          $error("slot %0d done: nospace %b free %0d, expected %b %0d", done.slot, done_nospace, free_words, done.nospace, done.free);
          errors++;
        end
        check_stored(done);
      end
    end

    // Returned groups
    if (rst_n && ret_valid) begin
      return_t expected;
      return_count++;
      returns_held++;
      if (first_return_cycle < 0) begin
        first_return_cycle = cycle;
      end
      last_return_cycle = cycle;
      if (first_group_cycle < 0) begin
        first_group_cycle = cycle;
      end
      if (returns_held > LANE_RET_CREDITS) begin
        $error("return without a credit at cycle %0d", cycle);
        errors++;
      end
      if (expected_returns.size() == 0) begin
        $error("unexpected return at cycle %0d", cycle);
        errors++;
      end else begin
        expected = expected_returns.pop_front();
        if (ret_data !== expected.data || ret_last !== expected.last) begin
          $error("return at cycle %0d: %h last %b, expected %h last %b", cycle, ret_data, ret_last, expected.data, expected.last);
          errors++;
        end
      end
      return_credit_due.push_back(cycle + longint'($urandom_range(ret_delay_min, ret_delay_max)));
    end

    if (wr_valid && ret_valid) begin
      overlap_cycles++;
    end

    // Return credits, at most one a cycle
    ret_credit <= 1'b0;
    if (return_credit_due.size() != 0 && return_credit_due[0] <= cycle) begin
      void'(return_credit_due.pop_front());
      ret_credit <= 1'b1;
      returns_held--;
    end

    // Write stream
    wr_valid <= 1'b0;
    if (rst_n && write_queue.size() != 0 && write_credits != 0 && $urandom_range(1, 100) <= send_percent) begin
      entry_t entry;
      entry = write_queue.pop_front();
      wr_valid <= 1'b1;
      wr_op <= entry.op;
      wr_first <= entry.first;
      wr_last <= entry.last;
      wr_slot <= entry.slot;
      wr_tag <= entry.tag;
      wr_data <= entry.data;
      write_credits--;
      writes_sent++;
      if (first_write_cycle < 0) begin
        first_write_cycle = cycle;
      end
      last_write_cycle = cycle;
    end

    // Fetch requests
    rd_valid <= 1'b0;
    if (rst_n && fetch_queue.size() != 0 && fetch_credits != 0) begin
      rd_valid <= 1'b1;
      rd_slot <= fetch_queue.pop_front();
      fetch_credits--;
      fetch_sent_cycle = cycle;
    end
  end

  // ==========================================================================
  // Test sequences
  // ==========================================================================

  task automatic wait_idle();
    int quiet;
    quiet = 0;
    while (quiet < 20) begin
      @(posedge clk);
      if (write_queue.size() == 0 && fetch_queue.size() == 0 && expected_returns.size() == 0 && expected_done.size() == 0 &&
          write_credits == LANE_WR_CREDITS && fetch_credits == LANE_RD_CREDITS && returns_held == 0) begin
        quiet++;
      end else begin
        quiet = 0;
      end
    end
  endtask

  task automatic check_known(string where);
    if ($isunknown({wr_credit, rd_credit, done_valid, done_nospace, ret_valid, ret_last, free_words, scan_out})) begin
      $error("%s: a control output is unknown", where);
      errors++;
    end
  endtask

  task automatic check_free(string where);
    if (free_words !== 11'(LANE_WORDS - head)) begin
      $error("%s: free_words %0d, expected %0d", where, free_words, LANE_WORDS - head);
      errors++;
    end
  endtask

  task automatic start_run();
    first_write_cycle = -1;
    first_return_cycle = -1;
    writes_sent = 0;
    return_count = 0;
  endtask

  task automatic apply_reset(int cycles);
    rst_n <= 1'b0;
    repeat (cycles) @(posedge clk);
    reset_bench();
    rst_n <= 1'b1;
    @(posedge clk);
  endtask

  int next_slot = 0;

  // A slot is taken again only once its tile has left the stack
  function automatic logic [7:0] take_slot();
    do begin
      next_slot = (next_slot + 1) % NUM_SLOTS;
    end while (on_stack(8'(next_slot)));
    return 8'(next_slot);
  endfunction

  function automatic bit on_stack(logic [7:0] slot);
    foreach (stack[i]) begin
      if (stack[i].slot == slot) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  initial begin
    int slots [$];
    int groups;
    int spilled;
    real rate;
    longint latency;

    wr_valid = 1'b0;
    rd_valid = 1'b0;
    ret_credit = 1'b0;
    wr_op = '0;
    wr_first = 1'b0;
    wr_last = 1'b0;
    wr_slot = '0;
    wr_tag = '0;
    wr_data = '0;
    rd_slot = '0;
    rst_n = 1'b0;
    reset_bench();
    apply_reset(4);
    check_known("after reset");
    check_free("after reset");

    // Mixed widths, short tiles
    slots = {};
    for (int t = 0; t < 12; t++) begin
      logic [7:0] slot;
      slot = take_slot();
      spill_tile(slot, $urandom_range(1, 6), $urandom_range(0, 8));
      slots.push_back(slot);
    end
    wait_idle();
    check_free("mixed spill");
    foreach (slots[i]) begin
      fetch_tile(8'(slots[i]));
    end
    wait_idle();
    $display("mixed tiles: %0d done, %0d groups returned", done_count, return_count);

    // Fetch latency from the lane's input register to its output register
    first_group_cycle = -1;
    fetch_tile(8'(slots[3]));
    wait_idle();
    latency = first_group_cycle - (fetch_sent_cycle + 2);
    $display("FIGURE fetch_latency_cycles %0d", latency);
    if (latency > 7) begin
      $error("fetch latency %0d cycles", latency);
      errors++;
    end

    // Spill throughput, back-to-back tiles of 1 to 64 groups of up to 128 bits
    while (stack.size() != 0) begin
      pop_tile();
    end
    wait_idle();
    check_free("pops of mixed tiles");
    start_run();
    groups = 0;
    slots = {};
    while (groups < 520) begin
      logic [7:0] slot;
      int count;
      slot = take_slot();
      count = $urandom_range(1, 64);
      if (groups + count > 520) begin
        count = 520 - groups;
      end
      spill_tile(slot, count, $urandom_range(0, 7));
      slots.push_back(slot);
      groups += count;
    end
    wait_idle();
    rate = real'(writes_sent) / real'(last_write_cycle - first_write_cycle + 1);
    $display("FIGURE spill_groups_per_cycle %0.3f", rate);
    if (rate < 0.98) begin
      $error("spill rate %0.3f groups a cycle", rate);
      errors++;
    end
    check_free("long spill");

    // Fetch throughput over the same tiles, back to back
    start_run();
    foreach (slots[i]) begin
      fetch_tile(8'(slots[i]));
    end
    wait_idle();
    rate = real'(return_count) / real'(last_return_cycle - first_return_cycle + 1);
    $display("FIGURE fetch_groups_per_cycle %0.3f", rate);
    if (rate < 0.98) begin
      $error("fetch rate %0.3f groups a cycle", rate);
      errors++;
    end

    // Pop the long run in reverse order
    for (int i = 0; i < slots.size(); i++) begin
      pop_tile();
    end
    wait_idle();
    check_free("pops");

    // Tiles of one or two groups back to back, the worst case for tile ends
    start_run();
    slots = {};
    for (int t = 0; t < 150; t++) begin
      logic [7:0] slot;
      slot = take_slot();
      spill_tile(slot, $urandom_range(1, 2), $urandom_range(0, 7));
      slots.push_back(slot);
    end
    wait_idle();
    rate = real'(writes_sent) / real'(last_write_cycle - first_write_cycle + 1);
    $display("FIGURE short_spill_groups_per_cycle %0.3f", rate);
    if (rate < 0.98) begin
      $error("short tile spill rate %0.3f groups a cycle", rate);
      errors++;
    end
    start_run();
    foreach (slots[i]) begin
      fetch_tile(8'(slots[i]));
    end
    wait_idle();
    rate = real'(return_count) / real'(last_return_cycle - first_return_cycle + 1);
    $display("FIGURE short_fetch_groups_per_cycle %0.3f", rate);
    if (rate < 0.98) begin
      $error("short tile fetch rate %0.3f groups a cycle", rate);
      errors++;
    end
    for (int i = 0; i < slots.size(); i++) begin
      pop_tile();
    end
    wait_idle();
    check_free("pops of short tiles");

    // Incompressible groups are paced at two words a cycle
    start_run();
    slots = {};
    for (int t = 0; t < 10; t++) begin
      logic [7:0] slot;
      slot = take_slot();
      spill_tile(slot, $urandom_range(1, 40), 8);
      slots.push_back(slot);
    end
    wait_idle();
    rate = real'(writes_sent) / real'(last_write_cycle - first_write_cycle + 1);
    $display("FIGURE incompressible_spill_groups_per_cycle %0.3f", rate);
    foreach (slots[i]) begin
      fetch_tile(8'(slots[i]));
    end
    wait_idle();
    check_free("incompressible");

    // Spill and fetch at once, with slow return credits
    overlap_cycles = 0;
    ret_delay_min = 1;
    ret_delay_max = 12;
    send_percent = 70;
    spilled = 0;
    for (int t = 0; t < 20; t++) begin
      logic [7:0] slot;
      if (head > 700) begin
        break;
      end
      spilled++;
      slot = take_slot();
      spill_tile(slot, $urandom_range(1, 20), $urandom_range(0, 8));
      fetch_tile(8'(slots[t % slots.size()]));
    end
    wait_idle();
    ret_delay_min = 2;
    ret_delay_max = 2;
    send_percent = 100;
    check_free("spill and fetch");
    $display("spill and fetch overlapped in %0d cycles", overlap_cycles);
    if (overlap_cycles < 50) begin
      $error("spill and fetch hardly overlapped");
      errors++;
    end

    // Both at full rate with groups of up to 128 bits, which keeps all four
    // banks busy, and the spill starting a few cycles after the fetch
    repeat (spilled) begin
      pop_tile();
    end
    wait_idle();
    spilled = 0;
    while (spilled < 5 && head < LANE_WORDS - 300) begin
      spill_tile(take_slot(), 30, 7);
      spilled++;
    end
    wait_idle();
    overlap_cycles = 0;
    start_run();
    for (int i = 0; i < spilled; i++) begin
      fetch_tile(stack[stack.size() - 1 - i].slot);
    end
    repeat (6) @(posedge clk);
    while (spilled < 10 && head < LANE_WORDS - 70) begin
      spill_tile(take_slot(), 30, 7);
      spilled++;
    end
    wait_idle();
    $display("FIGURE concurrent_spill_groups_per_cycle %0.3f", real'(writes_sent) / real'(last_write_cycle - first_write_cycle + 1));
    $display("FIGURE concurrent_fetch_groups_per_cycle %0.3f", real'(return_count) / real'(last_return_cycle - first_return_cycle + 1));
    $display("full-rate spill and fetch overlapped in %0d cycles", overlap_cycles);
    check_free("full-rate spill and fetch");
    repeat (spilled) begin
      pop_tile();
    end

    // Incompressible spill beside an incompressible fetch fills the write
    // buffer, and one-group tiles beside one-group fetches keep the table busy
    spilled = 0;
    while (spilled < 4 && head < LANE_WORDS - 140) begin
      spill_tile(take_slot(), 64, 9);
      spilled++;
    end
    wait_idle();
    for (int i = 0; i < spilled; i++) begin
      fetch_tile(stack[stack.size() - 1 - i].slot);
    end
    repeat (4) @(posedge clk);
    groups = spilled;
    while (spilled < groups + 3 && head < LANE_WORDS - 140) begin
      spill_tile(take_slot(), 64, 8);
      spilled++;
    end
    wait_idle();
    repeat (spilled) begin
      pop_tile();
    end
    wait_idle();
    spilled = 0;
    for (int t = 0; t < 60; t++) begin
      spill_tile(take_slot(), 1, $urandom_range(0, 7));
      spilled++;
    end
    wait_idle();
    credit_delay = 0;
    for (int i = 0; i < 60; i++) begin
      fetch_tile(stack[stack.size() - 1 - i].slot);
    end
    for (int t = 0; t < 60; t++) begin
      spill_tile(take_slot(), 1, $urandom_range(0, 7));
      spilled++;
    end
    wait_idle();
    credit_delay = 2;
    repeat (spilled) begin
      pop_tile();
    end
    wait_idle();
    check_free("buffer and table stress");

    // Fill the lane until a tile runs out of space, then pop it
    while (stack.size() == 0 || !stack[$].nospace) begin
      spill_tile(take_slot(), 64, 8);
    end
    wait_idle();
    check_free("no space");
    if (nospace_count != 1) begin
      $error("%0d no-space completions, expected 1", nospace_count);
      errors++;
    end
    pop_tile();
    spill_tile(take_slot(), 3, 4);
    wait_idle();
    check_free("after no space");
    fetch_tile(stack[$].slot);
    fetch_tile(stack[0].slot);
    wait_idle();

    // A pop in the stream right before a tile start
    pop_tile();
    spill_tile(take_slot(), 5, 6);
    fetch_tile(stack[0].slot);
    wait_idle();
    fetch_tile(stack[$].slot);
    wait_idle();
    check_free("pop then spill");

    // Clear, then use the lane from word 0
    clear_lane();
    wait_idle();
    check_free("clear");
    spill_tile(take_slot(), 9, 7);
    wait_idle();
    fetch_tile(stack[$].slot);
    wait_idle();

    // Reset in mid-traffic, then a spill in the first cycle after it
    for (int t = 0; t < 4; t++) begin
      spill_tile(take_slot(), 30, 7);
    end
    repeat (40) @(posedge clk);
    apply_reset(16);
    check_known("mid-traffic reset");
    check_free("mid-traffic reset");
    spill_tile(take_slot(), 4, 5);
    wait_idle();
    fetch_tile(stack[$].slot);
    wait_idle();
    check_free("after reset");

    $display("%0d tiles done, %0d errors", done_count, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #200000;
    $error("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
