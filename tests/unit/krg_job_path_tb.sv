// Unit bench of the job port, job queue and sequencer
module krg_job_path_tb #(
  parameter int CORES = 4,
  parameter int BUSY_CYCLES = 11
);

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;

  logic         job_valid = 1'b0;
  logic         job_ready;
  logic [63:0]  job_desc = '0;
  logic         space;
  logic         entry_valid;
  logic [37:0]  entry;
  logic         head_valid;
  logic [37:0]  head_entry;
  logic         head_pop;

  logic         read_valid;
  logic         read_ready = 1'b1;
  logic [5:0]   read_index;
  logic         data_valid = 1'b0;
  logic [255:0] data_seed = '0;
  logic         data_entry_valid = 1'b0;
  logic [5:0]   prime_index;
  logic [31:0]  prime_value;
  logic [5:0]   prime_width;
  logic         prime_valid;
  logic [15:0]  slot_ready = '0;

  logic [3:0]   dispatch_valid;
  logic [1:0]   dispatch_slot;
  logic [255:0] dispatch_seed;
  logic [7:0]   dispatch_limb;
  logic [31:0]  dispatch_prime;
  logic [5:0]   dispatch_width;
  logic [14:0]  dispatch_beats;
  logic         dispatch_bad;
  logic [31:0]  error_count;
  logic [31:0]  dispatched_count;
  logic [31:0]  permutation_count;

  always #1 clk = ~clk;

  krg_job_port u_job_port (
    .clk         (clk),
    .rst_n       (rst_n),
    .job_valid   (job_valid),
    .job_ready   (job_ready),
    .job_desc    (job_desc),
    .space       (space),
    .entry_valid (entry_valid),
    .entry       (entry)
  );

  krg_job_queue u_job_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (entry_valid),
    .in_entry   (entry),
    .space      (space),
    .head_valid (head_valid),
    .head_entry (head_entry),
    .head_pop   (head_pop)
  );

  krg_sequencer #(
    .CORES       (CORES),
    .BUSY_CYCLES (BUSY_CYCLES)
  ) u_sequencer (
    .clk               (clk),
    .rst_n             (rst_n),
    .head_valid        (head_valid),
    .head_entry        (head_entry),
    .head_pop          (head_pop),
    .read_valid        (read_valid),
    .read_ready        (read_ready),
    .read_index        (read_index),
    .data_valid        (data_valid),
    .data_seed         (data_seed),
    .data_entry_valid  (data_entry_valid),
    .prime_index       (prime_index),
    .prime_value       (prime_value),
    .prime_width       (prime_width),
    .prime_valid       (prime_valid),
    .slot_ready        (slot_ready),
    .dispatch_valid    (dispatch_valid),
    .dispatch_slot     (dispatch_slot),
    .dispatch_seed     (dispatch_seed),
    .dispatch_limb     (dispatch_limb),
    .dispatch_prime    (dispatch_prime),
    .dispatch_width    (dispatch_width),
    .dispatch_beats    (dispatch_beats),
    .dispatch_bad      (dispatch_bad),
    .core_squeezes     (12'd0),
    .error_count       (error_count),
    .dispatched_count  (dispatched_count),
    .permutation_count (permutation_count)
  );

  // Seed and prime tables
  logic [63:0] seed_entry_valid;
  logic [63:0] prime_entry_valid;
  logic [31:0] prime_table [64];
  logic        read_pipe;
  logic [5:0]  read_pipe_index;

  function automatic logic [255:0] seed_of(input logic [5:0] index);
    return {32{2'b01, index}};
  endfunction

  function automatic logic [5:0] width_of(input logic [31:0] value);
    logic [5:0] width = 6'd0;
    for (int b = 0; b < 32; b++) begin
      if (value[b]) begin
        width = 6'(b + 1);
      end
    end
    return width;
  endfunction

  assign prime_value = prime_table[prime_index];
  assign prime_width = width_of(prime_table[prime_index]);
  assign prime_valid = prime_entry_valid[prime_index];

  always @(posedge clk) begin
    read_pipe <= read_valid & read_ready;
    read_pipe_index <= read_index;
    data_valid <= read_pipe;
    data_seed <= seed_of(read_pipe_index);
    data_entry_valid <= seed_entry_valid[read_pipe_index];
  end

  // Partition model: top bus stage, partition input register, next-job
  // register, core, partition ready register, top ready register
  int          hold_min = 1;
  int          hold_max = 40;
  logic [3:0]  bus_valid_q = '0;
  logic [1:0]  bus_slot_q;
  logic [3:0]  input_valid_q = '0;
  logic [1:0]  input_slot_q;
  logic [15:0] next_full = '0;
  int          core_timer [16];
  logic [15:0] partition_ready = '0;
  int          overruns = 0;

  initial begin
    for (int i = 0; i < 16; i++) begin
      core_timer[i] = 0;
    end
  end

  always @(posedge clk) begin
    bus_valid_q <= dispatch_valid;
    bus_slot_q <= dispatch_slot;
    input_valid_q <= bus_valid_q;
    input_slot_q <= bus_slot_q;
    for (int i = 0; i < 16; i++) begin
      if (core_timer[i] > 0) begin
        core_timer[i] <= core_timer[i] - 1;
      end else if (next_full[i]) begin
        next_full[i] <= 1'b0;
        core_timer[i] <= hold_min + int'($urandom_range(hold_max - hold_min));
      end
      if (input_valid_q[i / 4] && int'(input_slot_q) == i % 4) begin
        if (next_full[i] && core_timer[i] > 0) begin
          overruns <= overruns + 1;
          $error("slot %0d: job dispatched onto a full next-job register", i);
        end
        next_full[i] <= 1'b1;
      end
      partition_ready[i] <= (i % 4 < CORES) && rst_n && !next_full[i];
    end
    slot_ready <= partition_ready;
  end

  // Scoreboard
  typedef struct {
    logic [5:0]  seed;
    logic [7:0]  limb;
    logic [5:0]  prime;
    logic [16:0] length;
    int          accepted_at;
  } job_t;

  job_t        expected [$];
  int          cycle = 0;
  int          accepted = 0;
  int          dispatched = 0;
  int          bad_jobs = 0;
  int          failures = 0;
  int          last_dispatch [16];
  int          latency = -1;
  int          outstanding_max = 0;
  bit          ready_fell = 1'b0;

  initial begin
    for (int i = 0; i < 16; i++) begin
      last_dispatch[i] = -1000;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (job_valid && job_ready) begin
      expected.push_back('{job_desc[5:0], job_desc[15:8], job_desc[21:16], job_desc[48:32], cycle});
      accepted <= accepted + 1;
    end
    if (rst_n && !job_ready && accepted > 0) begin
      ready_fell <= 1'b1;
    end
    if (accepted - dispatched > outstanding_max) begin
      outstanding_max <= accepted - dispatched;
    end
  end

  always @(posedge clk) begin
    if (dispatch_valid != 4'd0) begin
      job_t        job;
      int          k;
      int          slot_id;
      logic        length_bad;
      logic        bad;
      logic [14:0] beats;
      k = dispatched;
      job = expected.pop_front();
      length_bad = job.length[1:0] != 0 || job.length == 0 || job.length > 17'h10000;
      bad = length_bad || !seed_entry_valid[job.seed] || !prime_entry_valid[job.prime];
      beats = length_bad ? 15'd0 : job.length[16:2];
      slot_id = 4 * (k % 4) + (k / 4) % CORES;
      if (dispatch_valid != 4'(1 << (k % 4)) || int'(dispatch_slot) != (k / 4) % CORES) begin
        failures <= failures + 1;
        $error("job %0d: sent to partition mask %b slot %0d", k, dispatch_valid, dispatch_slot);
      end
      if (dispatch_limb != job.limb || dispatch_bad != bad || dispatch_beats != beats) begin
        failures <= failures + 1;
        $error("job %0d: limb %0h bad %b beats %0d, expected %0h %b %0d", k, dispatch_limb, dispatch_bad, dispatch_beats, job.limb, bad, beats);
      end
      if (dispatch_seed != seed_of(job.seed) || dispatch_prime != prime_table[job.prime] || dispatch_width != width_of(prime_table[job.prime])) begin
        failures <= failures + 1;
        $error("job %0d: seed or prime fields wrong", k);
      end
      if (cycle - last_dispatch[slot_id] < BUSY_CYCLES) begin
        failures <= failures + 1;
        $error("job %0d: slot %0d dispatched again after %0d cycles", k, slot_id, cycle - last_dispatch[slot_id]);
      end
      last_dispatch[slot_id] <= cycle;
      if (k == 0) begin
        latency <= cycle - job.accepted_at;
      end
      dispatched <= dispatched + 1;
      bad_jobs <= bad_jobs + int'(bad);
    end
  end

  // Stimulus
  function automatic logic [63:0] random_desc();
    logic [63:0] desc = {$urandom, $urandom};
    int          pick = int'($urandom_range(19));
    logic [16:0] length;
    if (pick == 0) begin
      length = 17'h10000;
    end else if (pick == 1) begin
      length = 17'(4 * $urandom_range(1, 3));
    end else if (pick == 2) begin
      length = 17'h10000 + 17'(4 * $urandom_range(1, 100));
    end else if (pick == 3) begin
      length = 17'(2 + 4 * $urandom_range(0, 100));
    end else if (pick == 4) begin
      length = 17'd0;
    end else begin
      length = 17'(4 * $urandom_range(1, 16384));
    end
    desc[48:32] = length;
    return desc;
  endfunction

  task automatic send(input int count, input int percent);
    int sent = 0;
    while (sent < count) begin
      job_valid <= ($urandom_range(99) < percent);
      job_desc <= random_desc();
      @(posedge clk);
      if (job_valid && job_ready) begin
        sent++;
      end
    end
    job_valid <= 1'b0;
  endtask

  task automatic drain();
    int guard = 0;
    do begin
      @(posedge clk);
      guard++;
    end while (dispatched != accepted && guard < 200000);
  endtask

  initial begin
    for (int e = 0; e < 64; e++) begin
      prime_table[e] = 32'($urandom | 1) >> $urandom_range(29);
      if (prime_table[e] < 3) begin
        prime_table[e] = 32'd3;
      end
    end
    seed_entry_valid = {$urandom, $urandom} | 64'hFFFF_0000_FFFF_FFFF;
    prime_entry_valid = {$urandom, $urandom} | 64'hFFFF_FFFF_0000_FFFF;
    seed_entry_valid[0] = 1'b1;
    prime_entry_valid[0] = 1'b1;

    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (12) @(posedge clk);

    // Latency with an empty queue and free slots
    job_valid <= 1'b1;
    job_desc <= 64'h0000_0040_0000_0100;
    @(posedge clk);
    job_valid <= 1'b0;
    drain();
    if (latency != 6) begin
      failures++;
      $error("handshake to dispatch register took %0d cycles, expected 6", latency);
    end

    // Random traffic, seed table port taken now and then
    fork
      send(400, 60);
      begin
        repeat (3000) begin
          @(posedge clk);
          read_ready <= ($urandom_range(9) != 0);
        end
        read_ready <= 1'b1;
      end
    join
    drain();

    // Back-to-back jobs against slow cores fill the queue
    hold_min = 3000;
    hold_max = 3000;
    send(300, 100);
    repeat (200) @(posedge clk);
    hold_min = 1;
    hold_max = 20;
    send(200, 100);
    drain();
    repeat (20) @(posedge clk);

    if (dispatched != accepted || expected.size() != 0) begin
      failures++;
      $error("%0d accepted, %0d dispatched", accepted, dispatched);
    end
    if (dispatched_count != 32'(dispatched) || error_count != 32'(bad_jobs)) begin
      failures++;
      $error("counters %0d dispatched, %0d bad, expected %0d, %0d", dispatched_count, error_count, dispatched, bad_jobs);
    end
    if (!ready_fell || outstanding_max < 130) begin
      failures++;
      $error("queue never filled: job_ready fell %b, at most %0d jobs waiting", ready_fell, outstanding_max);
    end
    $display("CORES %0d BUSY_CYCLES %0d: %0d jobs, %0d bad, latency %0d, at most %0d waiting, %0d overruns, %0d failures",
             CORES, BUSY_CYCLES, dispatched, bad_jobs, latency, outstanding_max, overruns, failures + overruns);
    if (failures + overruns != 0) begin
      $fatal(1, "FAIL");
    end
    $display("PASS");
    $finish;
  end

endmodule
