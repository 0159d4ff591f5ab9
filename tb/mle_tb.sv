// Self-checking top-level testbench of the match engine
`timescale 1ns / 1ps

module mle_tb;
  import mle_ref_pkg::*;

  // Clocks, resets and ports
  logic clk = 0;
  logic ring_clk = 0;
  logic rst_n = 0;
  logic ring_rst_n = 0;

  logic hdr_valid = 0;
  logic [255:0] hdr_data = '0;
  wire hdr_ready;
  logic post_valid = 0;
  logic [127:0] post_data = '0;
  wire post_ready;
  logic [1:0] cpl_valid = '0;
  logic [63:0] cpl_data [2] = '{default: '0};
  wire [1:0] cpl_ready;
  wire res_valid;
  wire [191:0] res_data;
  logic res_ready = 0;
  wire unlink_valid;
  wire [63:0] unlink_data;
  logic unlink_ready = 0;
  logic ring_in_valid = 0;
  logic [47:0] ring_in_data = '0;
  wire ring_out_valid;
  wire [47:0] ring_out_data;
  wire [7:0] scan_out;

  mle dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .hdr_valid      (hdr_valid),
    .hdr_data       (hdr_data),
    .hdr_ready      (hdr_ready),
    .post_valid     (post_valid),
    .post_data      (post_data),
    .post_ready     (post_ready),
    .cpl0_valid     (cpl_valid[0]),
    .cpl0_data      (cpl_data[0]),
    .cpl0_ready     (cpl_ready[0]),
    .cpl1_valid     (cpl_valid[1]),
    .cpl1_data      (cpl_data[1]),
    .cpl1_ready     (cpl_ready[1]),
    .res_valid      (res_valid),
    .res_data       (res_data),
    .res_ready      (res_ready),
    .unlink_valid   (unlink_valid),
    .unlink_data    (unlink_data),
    .unlink_ready   (unlink_ready),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out)
  );

  // Core clock from +period_ns, ring clock near 10 ns with an offset
  localparam real CORE_START_NS = 0.25;
  localparam real RING_START_NS = 3.3;
  real period_ns = 1.067;
  real high_ns = 0.533;
  real low_ns = 0.534;
  real ring_period_ns = 10.0;
  real ring_high_ns = 5.0;
  real ring_low_ns = 5.0;
  longint core_ps = 1067;
  longint ring_ps = 10000;

  // Ring period
  // The ring runs at the whole number of picoseconds nearest to 10 ns, within 1%, at which each ring edge
  // moves at least a fortieth of the core period against the core edges, and 40 to 100 ring cycles make a
  // whole number of core periods plus or minus 1 ps. The first keeps the ring phase sweeping the core
  // cycle, and the second gives the timed accesses of test=registers their step. At 1.067 ns that is 10 ns
  // itself (397 ps a ring cycle, 43 ring cycles), and at 1.000 ns it is 10.029 ns (29 ps, 69 ring cycles),
  // where 10 ns would keep every ring edge 50 ps after a core edge. +ring_period_ns overrides the rule.
  function automatic longint ring_period_for(longint core);
    for (longint distance = 0; distance <= 100; distance++)
      for (int sign = 1; sign >= -1; sign -= 2) begin
        longint ring;
        longint step;
        ring = 10000 + sign * distance;
        step = ring % core;
        if (core - step < step)
          step = core - step;
        if ((distance > 0 || sign > 0) && 40 * step >= core)
          for (longint cycles = 40; cycles <= 100; cycles++)
            if ((cycles * ring) % core == 1 || (cycles * ring) % core == core - 1)
              return ring;
      end
    return 0;
  endfunction

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns) == 0)
      period_ns = 1.067;
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    low_ns = $floor((period_ns - high_ns) * 1000.0 + 0.5) / 1000.0;
    core_ps = longint'(high_ns * 1000.0) + longint'(low_ns * 1000.0);
    if ($value$plusargs("ring_period_ns=%f", ring_period_ns))
      ring_ps = longint'(ring_period_ns * 1000.0);
    else
      ring_ps = ring_period_for(core_ps);
    if (ring_ps <= 0) begin
      $display("ERROR no ring period within 1%% of 10 ns sweeps a core period of %0d ps", core_ps);
      $display("BENCH FAIL");
      $finish(0);
    end
    ring_period_ns = ring_ps / 1000.0;
    ring_high_ns = (ring_ps / 2) / 1000.0;
    ring_low_ns = (ring_ps - ring_ps / 2) / 1000.0;
    #(CORE_START_NS);
    forever begin
      clk = 1;
      #(high_ns);
      clk = 0;
      #(low_ns);
    end
  end

  initial begin
    #(RING_START_NS);
    forever begin
      ring_clk = 1;
      #(ring_high_ns);
      ring_clk = 0;
      #(ring_low_ns);
    end
  end

  // Ring phase: time from the latest clk rise to each ring_clk rise. A ring that keeps one phase tries a
  // single timing of the clock crossings, and the timed accesses of test=registers never find the phase
  // they wait for. A run whose first 32 ring edges cover less than half of the core cycle ends there.
  localparam int RING_PHASE_EDGES = 32;
  realtime clk_rise_ns = 0.0;
  longint ring_edges = 0;
  longint ring_phase_min = -1;
  longint ring_phase_max = -1;
  longint ring_phases[$];

  function automatic longint time_ps(realtime at);
    return longint'(at * 1000.0);
  endfunction

  always @(posedge clk)
    clk_rise_ns = $realtime;

  always @(posedge ring_clk) begin
    realtime now;
    longint phase;
    now = $realtime;
    phase = (time_ps(now) - time_ps(clk_rise_ns)) % core_ps;
    ring_edges++;
    if (ring_phase_min < 0 || phase < ring_phase_min)
      ring_phase_min = phase;
    if (phase > ring_phase_max)
      ring_phase_max = phase;
    if (ring_edges <= RING_PHASE_EDGES)
      ring_phases.push_back(phase);
    if (ring_edges == RING_PHASE_EDGES)
      ring_phase_check();
  end

  // Arc of the core cycle that the first ring edges cover: the cycle less its largest empty gap
  function automatic void ring_phase_check();
    longint sorted[$];
    longint gap;
    longint covered;
    sorted = ring_phases;
    sorted.sort();
    gap = sorted[0] + core_ps - sorted[sorted.size() - 1];
    for (int i = 1; i < sorted.size(); i++)
      if (sorted[i] - sorted[i - 1] > gap)
        gap = sorted[i] - sorted[i - 1];
    covered = core_ps - gap;
    if (2 * covered < core_ps) begin
      fail($sformatf("ring phase: the first %0d ring edges cover %0d ps of the %0d ps core cycle (%0d to %0d ps after a clk rise), so the ring clock of %0.3f ns does not sweep the core clock",
                     RING_PHASE_EDGES, covered, core_ps, ring_phase_min, ring_phase_max, ring_period_ns));
      ring_phase_report();
      $display("BENCH FAIL");
      $finish(0);
    end
  endfunction

  function automatic void ring_phase_report();
    $display("ring phase: %0d ring edges of %0.3f ns, %0d to %0d ps after a clk rise", ring_edges, ring_period_ns,
             ring_phase_min, ring_phase_max);
  endfunction

  // Bench state
  mle_ref_model model = new();
  bench_rng stimulus_rng;
  bench_rng dma_rng;
  bench_rng ready_rng;
  string test_name;
  string then_name;
  int seed = 1;

  longint cycle = 0;
  longint ring_cycle = 0;
  longint header_cycles[$];
  longint result_cycles[$];
  bit [191:0] result_log[$];
  longint completions_seen = 0;
  longint events_seen = 0;
  longint posts_seen = 0;
  int key_posts[bit [63:0]];
  longint channel_completions[2] = '{0, 0};
  longint last_post_cycle = -100;
  ref_entry last_post_entry;

  // Edges at which a header was offered and not taken, while the watch is on
  bit slot_watch = 0;
  longint slot_losses[$];

  // Reset tracking, for judging outputs only once reset has acted
  bit core_reset_acted = 0;
  bit ring_reset_acted = 0;
  int core_reset_edges = 0;
  int ring_reset_edges = 0;
  int core_release_edges = 8;
  int ring_release_edges = 8;

  // Transfers at the three edges after rst_n falls, which take place and are then lost: headers, posts,
  // completions on channels 0 and 1, results and events
  int reset_transfers[6] = '{default: 0};
  longint last_cpl_cycle[2] = '{-1, -1};

  // Input queues
  typedef struct {
    bit [255:0] data;
    int gap;
  } header_item_t;

  typedef struct {
    bit [127:0] data;
    int gap;
  } post_item_t;

  header_item_t header_items[$];
  post_item_t post_items[$];
  int gap_percent = 0;

  // Edges at which no header is offered, whatever is queued
  longint header_gaps[$];

  // Ready policies
  localparam int READY_ON = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_OFF = 2;
  int res_ready_mode = READY_ON;
  int unlink_ready_mode = READY_ON;
  int res_ready_percent = 50;
  int unlink_ready_percent = 50;

  // DMA engines
  localparam int DMA_RANDOM = 0;
  localparam int DMA_HOLD = 1;
  localparam int DMA_VIRUS = 2;
  localparam int DMA_LAG = 3;
  int dma_mode = DMA_RANDOM;
  int dma_ids[2][$];
  bit [31:0] dma_left[256] = '{default: 0};
  bit dma_active[256] = '{default: 0};
  bit [63:0] cpl_forced[2][$];
  int cpl_gap_percent = 0;
  int cpl_split_percent = 0;
  int cpl_wrong_percent = 0;
  int cpl_oversize_percent = 0;
  int lag_filler[2] = '{-1, -1};

  // Virus schedule. Each phase's completions start VIRUS_LEAD cycles before the next phase's headers,
  // because a retirement reaches its offset bank a few cycles later than a header does; the first
  // message of each window gets VIRUS_GUARD packets so that no retirement lands in the first ones.
  localparam int VIRUS_PHASE = 128;
  localparam int VIRUS_LEAD = 4;
  localparam int VIRUS_GUARD = 8;

  typedef struct {
    int phase;
    bit [7:0] id;
    bit [31:0] left;
  } virus_msg_t;

  bit virus_on = 0;
  int virus_phases = 0;
  longint virus_first_header = 0;
  longint virus_first_result = 0;
  longint virus_t0 = -1;
  virus_msg_t virus_queue[2][$];
  virus_msg_t virus_current[2] = '{default: virus_msg_t'{0, 0, 0}};
  bit virus_busy[2] = '{0, 0};
  int virus_sent[2] = '{0, 0};
  bit virus_first[2] = '{0, 0};
  int virus_started[2] = '{0, 0};
  int virus_window[2] = '{-1, -1};
  int virus_known[64] = '{default: 0};
  int cpl_per_cycle[$];
  realtime edge_times[$];

  // Ring master
  typedef struct {
    bit [47:0] word;
    bit pass;
  } ring_item_t;

  ring_item_t ring_words[$];
  bit [47:0] ring_answers[$];
  bit [47:0] ring_pass_expected[$];
  longint ring_pass_sent[$];
  int ring_pass_latency = -1;

  bit verbose = 0;
  real watchdog_ns = 200000.0;

  function automatic void fail(string text);
    model.fail(text);
  endfunction

  // Core-side process: observe handshakes, then drive the next inputs
  always @(posedge clk) begin
    cycle++;
    model.cycle = cycle;
    if (virus_on) begin
      edge_times.push_back($realtime);
      cpl_per_cycle.push_back({cpl_valid[1] && !cpl_ready[1], !cpl_valid[1], cpl_valid[1] && cpl_ready[1],
                               cpl_valid[0] && !cpl_ready[0], !cpl_valid[0], cpl_valid[0] && cpl_ready[0]});
    end
    if (!rst_n) begin
      core_reset_edges++;
      core_release_edges = 0;
      if (core_reset_edges >= 4)
        core_reset_acted = 1;
      if (core_reset_edges <= 3) begin
        reset_transfers[0] += hdr_valid && hdr_ready === 1'b1;
        reset_transfers[1] += post_valid && post_ready === 1'b1;
        reset_transfers[2] += cpl_valid[0] && cpl_ready[0] === 1'b1;
        reset_transfers[3] += cpl_valid[1] && cpl_ready[1] === 1'b1;
        reset_transfers[4] += res_valid === 1'b1 && res_ready;
        reset_transfers[5] += unlink_valid === 1'b1 && unlink_ready;
      end else if (hdr_ready !== 0 || post_ready !== 0 || cpl_ready !== 0 || res_valid !== 0
                   || unlink_valid !== 0) begin
        fail($sformatf("edge %0d after rst_n fell: a ready or valid is not 0 (hdr %b post %b cpl %b res %b unlink %b)",
                       core_reset_edges, hdr_ready, post_ready, cpl_ready, res_valid, unlink_valid));
      end
    end else begin
      core_reset_edges = 0;
      if (core_release_edges < 8)
        core_release_edges++;
      if (core_reset_acted && core_release_edges <= 4
          && (hdr_ready !== 0 || post_ready !== 0 || cpl_ready !== 0 || res_valid !== 0 || unlink_valid !== 0))
        fail($sformatf("edge %0d after rst_n rose: a ready or valid is not 0 (hdr %b post %b cpl %b res %b unlink %b)",
                       core_release_edges, hdr_ready, post_ready, cpl_ready, res_valid, unlink_valid));
      if (core_reset_acted && $isunknown({hdr_ready, post_ready, cpl_ready, res_valid, unlink_valid}))
        fail("a core ready or valid is unknown after reset");
      observe();
    end
    drive_core();
  end

  task automatic observe();
    if (verbose)
      trace();
    if (slot_watch && hdr_valid && hdr_ready === 1'b0)
      slot_losses.push_back(cycle);
    if (hdr_valid && hdr_ready) begin
      if (virus_on && model.headers_taken == virus_first_header)
        virus_t0 = cycle;
      model.header_taken(hdr_data);
      header_cycles.push_back(cycle);
    end
    if (post_valid && post_ready) begin
      last_post_entry = model.post_taken(post_data);
      posts_seen++;
      if (key_posts.exists(post_data[63:0]))
        key_posts[post_data[63:0]]++;
      else
        key_posts[post_data[63:0]] = 1;
      last_post_cycle = cycle;
    end
    for (int channel = 0; channel < 2; channel++)
      if (cpl_valid[channel] && cpl_ready[channel]) begin
        model.completion_taken(channel, cpl_data[channel]);
        completions_seen++;
        channel_completions[channel]++;
        last_cpl_cycle[channel] = cycle;
      end
    if (res_valid && res_ready) begin
      if ($isunknown(res_data))
        fail($sformatf("result with unknown bits: %h", res_data));
      dma_take_result(res_data, model.results_taken);
      result_log.push_back(res_data);
      result_cycles.push_back(cycle);
      model.result_taken(res_data);
    end
    if (unlink_valid && unlink_ready) begin
      if ($isunknown(unlink_data))
        fail($sformatf("event with unknown bits: %h", unlink_data));
      events_seen++;
      model.event_taken(unlink_data);
    end
  endtask

  function automatic void trace();
    if (hdr_valid && hdr_ready)
      $display("%0d header %h", cycle, hdr_data[159:0]);
    if (post_valid && post_ready)
      $display("%0d post %h seq %h", cycle, post_data, model.sequence_counter);
    for (int channel = 0; channel < 2; channel++)
      if (cpl_valid[channel] && cpl_ready[channel])
        $display("%0d cpl%0d id %0d bytes %0d", cycle, channel, cpl_data[channel][39:32], cpl_data[channel][31:0]);
    if (res_valid && res_ready)
      $display("%0d result st %0d id %0d handle %h offset %0d granted %0d seq %h", cycle, res_data[1:0],
               res_data[9:2], res_data[20:10], res_data[63:32], res_data[95:64], res_data[127:96]);
    if (unlink_valid && unlink_ready)
      $display("%0d event code %0d handle %h seq %h offset %0d", cycle, unlink_data[1:0], unlink_data[12:2],
               unlink_data[31:13], unlink_data[63:32]);
  endfunction

  task automatic drive_core();
    bit [63:0] completion;

    // Headers
    if (!hdr_valid || hdr_ready === 1'b1) begin
      while (header_gaps.size() > 0 && header_gaps[0] <= cycle)
        void'(header_gaps.pop_front());
      if (header_gaps.size() > 0 && header_gaps[0] == cycle + 1) begin
        void'(header_gaps.pop_front());
        hdr_valid <= 0;
      end else if (header_items.size() > 0 && header_items[0].gap > 0) begin
        header_items[0].gap--;
        hdr_valid <= 0;
      end else if (header_items.size() > 0) begin
        hdr_data <= header_items[0].data;
        hdr_valid <= 1;
        void'(header_items.pop_front());
      end else begin
        hdr_valid <= 0;
      end
    end

    // Posts
    if (!post_valid || post_ready === 1'b1) begin
      if (post_items.size() > 0 && post_items[0].gap > 0) begin
        post_items[0].gap--;
        post_valid <= 0;
      end else if (post_items.size() > 0) begin
        post_data <= post_items[0].data;
        post_valid <= 1;
        void'(post_items.pop_front());
      end else begin
        post_valid <= 0;
      end
    end

    // Completions
    for (int channel = 0; channel < 2; channel++)
      if (!cpl_valid[channel] || cpl_ready[channel] === 1'b1) begin
        if (rst_n && next_completion(channel, completion)) begin
          cpl_data[channel] <= completion;
          cpl_valid[channel] <= 1;
        end else begin
          cpl_valid[channel] <= 0;
        end
      end

    // Result and event readies
    res_ready <= ready_value(res_ready_mode, res_ready_percent);
    unlink_ready <= ready_value(unlink_ready_mode, unlink_ready_percent);
  endtask

  function automatic bit ready_value(int mode, int percent);
    if (mode == READY_ON)
      return 1;
    if (mode == READY_OFF)
      return 0;
    return ready_rng.chance(percent);
  endfunction

  // DMA model: completes each message on channel ID[7], in packets, out of order across messages
  function automatic void dma_take_result(bit [191:0] data, longint index);
    bit [7:0] id;
    bit [31:0] granted;
    if (data[1:0] != ST_MATCHED && data[1:0] != ST_TRUNCATED)
      return;
    id = data[9:2];
    granted = data[95:64];
    if (granted == 0)
      return;
    if (virus_on) begin
      longint position;
      virus_msg_t msg;
      position = index - virus_first_result;
      if (position >= 0 && position < VIRUS_PHASE * virus_phases) begin
        msg.phase = int'(position / VIRUS_PHASE);
        msg.id = id;
        msg.left = granted;
        virus_queue[id[7]].push_back(msg);
        virus_known[msg.phase]++;
        return;
      end
    end
    if (dma_active[id])
      return;
    dma_active[id] = 1;
    dma_left[id] = granted;
    dma_ids[id[7]].push_back(id);
  endfunction

  function automatic void dma_finish(bit [7:0] id);
    dma_active[id] = 0;
    dma_left[id] = 0;
    for (int i = 0; i < dma_ids[id[7]].size(); i++)
      if (dma_ids[id[7]][i] == id) begin
        dma_ids[id[7]].delete(i);
        break;
      end
  endfunction

  function automatic void dma_flush();
    for (int i = 0; i < 256; i++) begin
      dma_active[i] = 0;
      dma_left[i] = 0;
    end
    for (int channel = 0; channel < 2; channel++) begin
      dma_ids[channel].delete();
      cpl_forced[channel].delete();
      virus_queue[channel].delete();
      virus_busy[channel] = 0;
      lag_filler[channel] = -1;
    end
  endfunction

  function automatic bit dma_idle();
    return dma_ids[0].size() == 0 && dma_ids[1].size() == 0 && cpl_forced[0].size() == 0
        && cpl_forced[1].size() == 0 && !cpl_valid[0] && !cpl_valid[1] && !virus_busy[0] && !virus_busy[1]
        && virus_queue[0].size() == 0 && virus_queue[1].size() == 0;
  endfunction

  function automatic bit next_completion(int channel, output bit [63:0] data);
    bit [7:0] id;
    bit [31:0] bytes;
    int index;
    data = '0;
    if (cpl_forced[channel].size() > 0) begin
      data = cpl_forced[channel].pop_front();
      return 1;
    end
    if (dma_mode == DMA_HOLD)
      return 0;
    if (dma_mode == DMA_VIRUS)
      return virus_next(channel, data);
    if (dma_mode == DMA_LAG) begin
      if (lag_filler[channel] < 0 || !dma_active[lag_filler[channel]] || dma_left[lag_filler[channel]] <= 1)
        return 0;
      id = lag_filler[channel];
      dma_left[id] -= 1;
      data = make_completion(id, 1);
      return 1;
    end

    // Random order, sizes and gaps
    if (dma_ids[channel].size() == 0 || dma_rng.chance(cpl_gap_percent))
      return 0;
    if (dma_ids[1 - channel].size() > 0 && dma_rng.chance(cpl_wrong_percent)) begin
      id = dma_ids[1 - channel][dma_rng.range(0, dma_ids[1 - channel].size() - 1)];
      data = make_completion(id, dma_rng.range(1, 64), dma_rng.next());
      return 1;
    end
    index = dma_rng.range(0, dma_ids[channel].size() - 1);
    id = dma_ids[channel][index];
    if (dma_left[id] > 1 && dma_rng.chance(cpl_split_percent))
      bytes = dma_rng.range(1, (dma_left[id] > 4096) ? 4095 : int'(dma_left[id]) - 1);
    else
      bytes = dma_left[id];
    dma_left[id] -= bytes;
    if (dma_left[id] == 0) begin
      if (dma_rng.chance(cpl_oversize_percent))
        bytes += dma_rng.range(1, 300);
      dma_finish(id);
    end
    data = make_completion(id, bytes, dma_rng.next());
    return 1;
  endfunction

  // Virus completions: each phase's messages in the next phase, packets back to back
  function automatic bit virus_next(int channel, output bit [63:0] data);
    longint relative;
    int phase;
    int slot;
    int slots_left;
    int waiting;
    int unknown;
    int expected;
    bit last;
    bit [31:0] bytes;
    data = '0;
    if (virus_t0 < 0)
      return 0;
    relative = cycle + 1 - virus_t0 + VIRUS_LEAD;
    if (relative < VIRUS_PHASE)
      return 0;
    phase = int'(relative / VIRUS_PHASE) - 1;
    slot = int'(relative % VIRUS_PHASE);
    if (!virus_busy[channel]) begin
      if (virus_queue[channel].size() == 0 || virus_queue[channel][0].phase > phase)
        return 0;
      virus_current[channel] = virus_queue[channel].pop_front();
      virus_busy[channel] = 1;
      virus_sent[channel] = 0;
      virus_first[channel] = virus_window[channel] != phase;
      if (virus_first[channel])
        virus_started[channel] = 0;
      virus_started[channel]++;
      virus_window[channel] = phase;
    end

    // After the first message, message k of n ends near slot 8 + 120 * k / (n - 1), so retirements come evenly
    slots_left = VIRUS_PHASE - slot;
    waiting = 0;
    for (int i = 0; i < virus_queue[channel].size(); i++)
      if (virus_queue[channel][i].phase <= phase)
        waiting++;
    unknown = phase < virus_phases ? VIRUS_PHASE - virus_known[phase] : 0;
    expected = virus_started[channel] + waiting + (unknown + 1) / 2;
    if (virus_current[channel].left <= 1 || slots_left <= 1 || phase >= virus_phases)
      last = 1;
    else if (slots_left - 1 <= waiting + unknown)
      last = 1;
    else if (waiting == 0 && unknown == 0)
      last = 0;
    else if (virus_first[channel] && virus_sent[channel] + 1 < VIRUS_GUARD)
      last = 0;
    else if (expected <= 1)
      last = 0;
    else
      last = slot >= VIRUS_GUARD - 1 + ((virus_started[channel] - 1) * (VIRUS_PHASE - VIRUS_GUARD)
                                        + (expected - 1) / 2) / (expected - 1);

    bytes = last ? virus_current[channel].left : 1;
    virus_current[channel].left -= bytes;
    virus_sent[channel]++;
    if (last)
      virus_busy[channel] = 0;
    data = make_completion(virus_current[channel].id, bytes, cycle[0] ? 24'hA5A5A5 : 24'h5A5A5A);
    return 1;
  endfunction

  // Ring-side process: observe the node's output, then drive the next word
  always @(posedge ring_clk) begin
    ring_cycle++;
    if (!ring_rst_n) begin
      ring_reset_edges++;
      ring_release_edges = 0;
      if (ring_reset_edges >= 4)
        ring_reset_acted = 1;
      if (ring_reset_edges <= 3 && ring_reset_acted && ring_out_valid === 1'b1)
        ring_observe(ring_out_data);
      else if (ring_reset_edges >= 4 && ring_out_valid !== 0)
        fail($sformatf("ring edge %0d after ring_rst_n fell: ring_out_valid is not 0", ring_reset_edges));
    end else begin
      ring_reset_edges = 0;
      if (ring_release_edges < 8)
        ring_release_edges++;
      if (ring_reset_acted && ring_release_edges <= 4 && ring_out_valid !== 0)
        fail($sformatf("ring edge %0d after ring_rst_n rose: ring_out_valid is not 0", ring_release_edges));
      if (ring_reset_acted && $isunknown(ring_out_valid))
        fail("ring_out_valid is unknown after reset");
      if (ring_out_valid === 1'b1)
        ring_observe(ring_out_data);
    end
    if (ring_words.size() > 0) begin
      ring_in_data <= ring_words[0].word;
      ring_in_valid <= 1;
      if (ring_words[0].pass)
        ring_pass_sent.push_back(ring_cycle);
      void'(ring_words.pop_front());
    end else begin
      ring_in_valid <= 0;
    end
  end

  // Passed-on words come first in order; anything else is this node's answer
  function automatic void ring_observe(logic [47:0] word);
    if ($isunknown(word)) begin
      fail($sformatf("ring word with unknown bits: %h", word));
      return;
    end
    if (ring_pass_expected.size() > 0 && word == ring_pass_expected[0]) begin
      longint latency;
      void'(ring_pass_expected.pop_front());
      latency = ring_cycle - ring_pass_sent.pop_front();
      if (ring_pass_latency < 0)
        ring_pass_latency = int'(latency);
      else if (latency != ring_pass_latency)
        fail($sformatf("ring word passed on after %0d cycles, earlier after %0d", latency, ring_pass_latency));
      return;
    end
    if (!word[47]) begin
      fail($sformatf("ring passes on a request that was not expected: %h", word));
      return;
    end
    ring_answers.push_back(word);
  endfunction

  // Stimulus state
  int key_counter = 0;
  int opaque_counter = 0;

  bit [63:0] key_pool[$];
  int traffic_running = 0;

  // Common tasks and tests
  `include "mle_tb_tests.svh"

  mle_tests tests = new();

  // Watchdog
  initial begin
    forever begin
      #1000;
      if ($realtime > watchdog_ns) begin
        $display("%t ERROR watchdog: test %s still running after %0.0f ns", $realtime, test_name, watchdog_ns);
        ring_phase_report();
        $display("BENCH FAIL");
        $finish(0);
      end
    end
  end

  initial begin
    if ($value$plusargs("test=%s", test_name) == 0)
      test_name = "random";
    if ($value$plusargs("seed=%d", seed) == 0)
      seed = 1;
    verbose = $test$plusargs("verbose");
    void'($value$plusargs("max_errors=%d", model.max_errors));
    // Wildcard slots of the design under test, 6 unless a build with another
    // WILDCARD_ENTRIES gives +wildcard_entries
    void'($value$plusargs("wildcard_entries=%d", model.list_slots));
    stimulus_rng = new(64'(seed) * 3 + 1);
    dma_rng = new(64'(seed) * 5 + 2);
    ready_rng = new(64'(seed) * 7 + 3);
    $display("test %s, seed %0d, core clock %0.3f ns (%0.3f high, %0.3f low)", test_name, seed, period_ns,
             high_ns, low_ns);
    tests.start_up();
    case (test_name)
      "virus":          tests.test_virus();
      "latency":        tests.test_latency();
      "random":         tests.test_random();
      "order":          tests.test_order();
      "overflow":       tests.test_overflow();
      "completions":    tests.test_completions();
      "reset_core":     tests.test_reset_core();
      "reset_ring":     tests.test_reset_ring();
      "registers":      tests.test_registers();
      "backpressure":   tests.test_backpressure();
      "exhaustion":     tests.test_exhaustion();
      "renumber_end":   tests.test_renumber_end();
      "sequence_order": tests.test_sequence_order();
      default:          fail($sformatf("no test named %s", test_name));
    endcase

    // A run may chain a second test after a core reset (+then=renumber_end or
    // +then=sequence_order), to keep the sign-off's bench within twelve runs
    if ($value$plusargs("then=%s", then_name)) begin
      $display("then test %s after a core reset", then_name);
      tests.core_reset_begin();
      tests.ticks(6);
      tests.core_reset_end();
      tests.ticks(5);
      tests.ring_ticks(8);
      case (then_name)
        "renumber_end":   tests.test_renumber_end();
        "sequence_order": tests.test_sequence_order();
        default:          fail($sformatf("no test named %s to chain", then_name));
      endcase
    end
    tests.finish_bench();
  end

endmodule
