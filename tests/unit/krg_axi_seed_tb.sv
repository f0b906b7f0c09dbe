// Unit bench of the AXI slave and the seed table with both clocks
module krg_axi_seed_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  logic core_clk;
  logic axi_clk;
  logic core_rst_pin_n;
  logic axi_rst_pin_n;
  logic core_rst_n;
  logic axi_rst_n;
  logic core_in_reset;

  logic         axi_awvalid;
  logic         axi_awready;
  logic [11:0]  axi_awaddr;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [31:0]  axi_wdata;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [11:0]  axi_araddr;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;

  logic [5:0]   prime_index;
  logic [31:0]  prime_value;
  logic [5:0]   prime_width;
  logic         prime_valid;

  logic         commit_request;
  logic [5:0]   commit_index;
  logic [255:0] commit_seed;
  logic         commit_acknowledge;

  logic         read_valid;
  logic         read_ready;
  logic [5:0]   read_index;
  logic         data_valid;
  logic [255:0] data_seed;
  logic         data_entry_valid;
  logic [63:0]  seed_valid;

  logic         bad_job;
  logic [31:0]  error_count;
  logic [31:0]  dispatched_count;
  logic [31:0]  permutation_count;

  int errors = 0;

  // Clocks, rising edges aligned
  initial begin
    core_clk = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #333;
      core_clk = 1'b1;
      axi_clk = 1'b1;
      #333;
      core_clk = 1'b0;
      #333;
      core_clk = 1'b1;
      #333;
      core_clk = 1'b0;
      axi_clk = 1'b0;
    end
  end

  krg_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_pin_n (core_rst_pin_n),
    .rst_n     (core_rst_n)
  );

  krg_reset_sync u_axi_reset (
    .clk       (axi_clk),
    .rst_pin_n (axi_rst_pin_n),
    .rst_n     (axi_rst_n)
  );

  // Core domain stand-ins for the top's status flops. The top may register
  // the reset state more than once, so its delay can be raised.
  int         status_delay = 1;
  logic [3:0] in_reset_pipe;

  assign core_in_reset = in_reset_pipe[status_delay-1];

  always_ff @(posedge core_clk) begin
    in_reset_pipe <= {in_reset_pipe[2:0], ~core_rst_n};
    if (!core_rst_n) begin
      error_count <= '0;
      dispatched_count <= '0;
      permutation_count <= '0;
    end else begin
      error_count <= error_count + 32'(bad_job);
      dispatched_count <= dispatched_count + 32'(bad_job);
      permutation_count <= permutation_count + 32'd3;
    end
  end

  krg_axi_slave u_slave (
    .axi_clk            (axi_clk),
    .rst_n              (axi_rst_n),
    .axi_awvalid        (axi_awvalid),
    .axi_awready        (axi_awready),
    .axi_awaddr         (axi_awaddr),
    .axi_awprot         (3'b000),
    .axi_wvalid         (axi_wvalid),
    .axi_wready         (axi_wready),
    .axi_wdata          (axi_wdata),
    .axi_wstrb          (4'hF),
    .axi_bvalid         (axi_bvalid),
    .axi_bready         (axi_bready),
    .axi_bresp          (axi_bresp),
    .axi_arvalid        (axi_arvalid),
    .axi_arready        (axi_arready),
    .axi_araddr         (axi_araddr),
    .axi_arprot         (3'b000),
    .axi_rvalid         (axi_rvalid),
    .axi_rready         (axi_rready),
    .axi_rdata          (axi_rdata),
    .axi_rresp          (axi_rresp),
    .prime_index        (prime_index),
    .prime_value        (prime_value),
    .prime_width        (prime_width),
    .prime_valid        (prime_valid),
    .commit_request     (commit_request),
    .commit_index       (commit_index),
    .commit_seed        (commit_seed),
    .commit_acknowledge (commit_acknowledge),
    .core_in_reset      (core_in_reset),
    .seed_valid         (seed_valid),
    .error_count        (error_count),
    .dispatched_count   (dispatched_count),
    .permutation_count  (permutation_count)
  );

  krg_seed_table u_seed (
    .core_clk           (core_clk),
    .rst_n              (core_rst_n),
    .commit_request     (commit_request),
    .commit_index       (commit_index),
    .commit_seed        (commit_seed),
    .commit_acknowledge (commit_acknowledge),
    .read_valid         (read_valid),
    .read_ready         (read_ready),
    .read_index         (read_index),
    .data_valid         (data_valid),
    .data_seed          (data_seed),
    .data_entry_valid   (data_entry_valid),
    .seed_valid         (seed_valid)
  );

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $error("%0t: %s", $time, message);
    end
  endtask

  // Core scoreboard
  //
  // The bench drives on falling edges and the scoreboard samples on rising
  // ones. A commit is seen one cycle late, when the acknowledge rises, and
  // each read is checked against the commits made in cycles before it.
  int           core_cycle = 0;
  int           last_reset_cycle = 0;
  int           commit_total = 0;
  int           blocked_reads = 0;
  int           commit_cycle [$];
  logic [5:0]   commit_entry [$];
  logic [255:0] commit_data [$];
  int           accept_cycle [$];
  logic [5:0]   accept_entry [$];
  logic         previous_acknowledge = 1'b0;
  logic         previous_request = 1'b0;
  logic         previous_rst_n = 1'b0;
  logic         previous_read_ready = 1'b0;
  logic         previous_read_valid = 1'b0;
  logic [5:0]   previous_index;
  logic [255:0] previous_seed;
  logic         accept_history [2];
  bit           scoreboard_started = 1'b0;

  always @(posedge core_clk) begin
    automatic bit commit_seen;
    automatic bit accepted;
    automatic bit found;
    automatic bit expect_valid;
    automatic logic [255:0] expect_seed;
    automatic int read_cycle;
    automatic logic [5:0] read_entry;

    // Nothing is known until the reset has reached the flops
    if (core_rst_n === 1'b0) begin
      scoreboard_started = 1'b1;
    end

    commit_seen = scoreboard_started && commit_acknowledge && !previous_acknowledge && previous_rst_n;
    if (commit_seen) begin
      commit_cycle.push_back(core_cycle - 1);
      commit_entry.push_back(previous_index);
      commit_data.push_back(previous_seed);
      commit_total++;
      check(previous_request, "commit without a request");
      check(!previous_read_ready, "read_ready high in a commit cycle");
    end
    if (scoreboard_started && previous_rst_n && !previous_read_ready) begin
      check(commit_seen, "read_ready low outside reset and commit");
    end
    if (!previous_rst_n) begin
      check(!previous_read_ready, "read_ready high during core reset");
    end
    if (previous_read_valid && !previous_read_ready && previous_rst_n) begin
      blocked_reads++;
    end

    accepted = read_valid && read_ready;
    if (accepted) begin
      accept_cycle.push_back(core_cycle);
      accept_entry.push_back(read_index);
    end
    if (!core_rst_n) begin
      last_reset_cycle = core_cycle;
    end

    if (scoreboard_started) begin
      check(data_valid == (accept_history[1] && previous_rst_n), "data_valid not two cycles after the read");
    end
    if (scoreboard_started && data_valid) begin
      read_cycle = accept_cycle.pop_front();
      read_entry = accept_entry.pop_front();
      found = 1'b0;
      expect_valid = 1'b0;
      expect_seed = '0;
      foreach (commit_cycle[k]) begin
        if (commit_entry[k] == read_entry && commit_cycle[k] < read_cycle) begin
          found = 1'b1;
          expect_seed = commit_data[k];
          expect_valid = commit_cycle[k] > last_reset_cycle;
        end
      end
      check(data_entry_valid == expect_valid, $sformatf("entry %0d valid bit %0b", read_entry, data_entry_valid));
      if (found) begin
        check(data_seed == expect_seed, $sformatf("entry %0d seed mismatch", read_entry));
      end
    end else if (!core_rst_n) begin
      accept_cycle.delete();
      accept_entry.delete();
    end

    accept_history[1] = accept_history[0];
    accept_history[0] = accepted;
    previous_acknowledge = commit_acknowledge;
    previous_request = commit_request;
    previous_rst_n = core_rst_n;
    previous_read_ready = read_ready;
    previous_read_valid = read_valid;
    previous_index = commit_index;
    previous_seed = commit_seed;
    core_cycle++;
  end

  // Request monitor
  int   request_rises = 0;
  int   withdrawn_requests = 0;
  logic request_acknowledged = 1'b0;
  logic previous_commit_request = 1'b0;

  always @(posedge core_clk) begin
    if (commit_request && !previous_commit_request) begin
      request_rises++;
      request_acknowledged = 1'b0;
    end
    if (commit_request && commit_acknowledge) begin
      request_acknowledged = 1'b1;
    end
    if (!commit_request && previous_commit_request && !request_acknowledged) begin
      withdrawn_requests++;
    end
    previous_commit_request = commit_request;
  end

  // AXI master, driving on falling edges
  task automatic align_to_axi();
    if (axi_clk) begin
      @(negedge axi_clk);
    end
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input int order,
                           output logic [1:0] response);
    align_to_axi();
    fork
      begin
        if (order == 2) begin
          repeat (2) @(negedge axi_clk);
        end
        axi_awaddr = address;
        axi_awvalid = 1'b1;
        while (!axi_awready) begin
          @(negedge axi_clk);
        end
        @(negedge axi_clk);
        axi_awvalid = 1'b0;
      end
      begin
        if (order == 1) begin
          repeat (2) @(negedge axi_clk);
        end
        axi_wdata = data;
        axi_wvalid = 1'b1;
        while (!axi_wready) begin
          @(negedge axi_clk);
        end
        @(negedge axi_clk);
        axi_wvalid = 1'b0;
      end
    join
    axi_bready = 1'b1;
    while (!axi_bvalid) begin
      @(negedge axi_clk);
    end
    response = axi_bresp;
    @(negedge axi_clk);
    axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    align_to_axi();
    axi_araddr = address;
    axi_arvalid = 1'b1;
    while (!axi_arready) begin
      @(negedge axi_clk);
    end
    @(negedge axi_clk);
    axi_arvalid = 1'b0;
    axi_rready = 1'b1;
    while (!axi_rvalid) begin
      @(negedge axi_clk);
    end
    data = axi_rdata;
    response = axi_rresp;
    @(negedge axi_clk);
    axi_rready = 1'b0;
  endtask

  task automatic write_expect(input logic [11:0] address, input logic [31:0] data, input logic [1:0] expected);
    logic [1:0] response;
    axi_write(address, data, 0, response);
    check(response == expected, $sformatf("write 0x%03h response %0d, expected %0d", address, response, expected));
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected_data,
                             input logic [1:0] expected_response);
    logic [31:0] data;
    logic [1:0] response;
    axi_read(address, data, response);
    check(data == expected_data && response == expected_response,
          $sformatf("read 0x%03h gave 0x%08h/%0d, expected 0x%08h/%0d",
                    address, data, response, expected_data, expected_response));
  endtask

  task automatic read_value(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    axi_read(address, data, response);
    check(response == OKAY, $sformatf("read 0x%03h response %0d", address, response));
  endtask

  task automatic axi_idle(input int cycles);
    align_to_axi();
    repeat (cycles) @(negedge axi_clk);
  endtask

  // Sequencer stand-in
  task automatic seed_read(input logic [5:0] index, output logic [255:0] seed, output logic entry_valid);
    read_valid = 1'b1;
    read_index = index;
    while (!read_ready) begin
      @(negedge core_clk);
    end
    @(negedge core_clk);
    read_valid = 1'b0;
    @(negedge core_clk);
    check(data_valid, "no data two cycles after the read");
    seed = data_seed;
    entry_valid = data_entry_valid;
  endtask

  task automatic stage_seed(input logic [255:0] seed);
    for (int word = 0; word < 8; word++) begin
      write_expect(12'h040 + 12'(4 * word), seed[32*word +: 32], OKAY);
    end
  endtask

  task automatic commit_seed_entry(input logic [5:0] index, input logic [255:0] seed, input logic [1:0] expected);
    stage_seed(seed);
    write_expect(12'h020, 32'(index), OKAY);
    write_expect(12'h024, 32'h0, expected);
  endtask

  function automatic logic [255:0] seed_pattern(input int tag);
    logic [255:0] seed;
    for (int word = 0; word < 8; word++) begin
      seed[32*word +: 32] = 32'h5EED_0000 + 32'(tag * 16 + word);
    end
    return seed;
  endfunction

  task automatic core_reset(input int cycles);
    core_rst_pin_n = 1'b0;
    repeat (cycles) @(negedge core_clk);
    core_rst_pin_n = 1'b1;
  endtask

  task automatic pulse_bad_job();
    bad_job = 1'b1;
    @(negedge core_clk);
    bad_job = 1'b0;
  endtask

  task automatic check_prime_port(input logic [5:0] index, input logic valid, input logic [31:0] value,
                                  input logic [5:0] width);
    prime_index = index;
    @(negedge core_clk);
    check(prime_valid == valid && (!valid || (prime_value == value && prime_width == width)),
          $sformatf("prime port, entry %0d: %0b 0x%08h %0d", index, prime_valid, prime_value, prime_width));
  endtask

  // Tests
  logic [255:0] seed;
  logic         entry_valid;
  logic [31:0]  data;
  logic [1:0]   response;
  int           rises_before;
  int           commits_before;
  int           clear_edge;
  int           bad_edge;
  int           same_cycle_cases;
  int           early_cases;
  int           immediate_cases;
  int           pending_seen;

  initial begin
    axi_awvalid = 1'b0;
    axi_awaddr = '0;
    axi_wvalid = 1'b0;
    axi_wdata = '0;
    axi_bready = 1'b0;
    axi_arvalid = 1'b0;
    axi_araddr = '0;
    axi_rready = 1'b0;
    read_valid = 1'b0;
    read_index = '0;
    prime_index = '0;
    bad_job = 1'b0;
    core_rst_pin_n = 1'b0;
    axi_rst_pin_n = 1'b0;
    accept_history[0] = 1'b0;
    accept_history[1] = 1'b0;

    $display("%0t access in the first cycle after the AXI reset", $time);
    axi_idle(6);
    axi_araddr = 12'h000;
    axi_arvalid = 1'b1;
    axi_rst_pin_n = 1'b1;
    core_rst_pin_n = 1'b1;
    while (!axi_rst_n) begin
      check(!axi_arready, "arready high during reset");
      @(negedge axi_clk);
    end
    check(axi_arready, "arready low in the first cycle after reset");
    @(negedge axi_clk);
    axi_arvalid = 1'b0;
    axi_rready = 1'b1;
    while (!axi_rvalid) begin
      @(negedge axi_clk);
    end
    check(axi_rdata == 32'h4B52_4702 && axi_rresp == OKAY, "ID after reset");
    @(negedge axi_clk);
    axi_rready = 1'b0;
    axi_idle(4);

    $display("%0t fixed registers and decode", $time);
    read_expect(12'h000, 32'h4B52_4702, OKAY);
    read_expect(12'h004, {16'h0, 8'(krg_pkg::REGION_ROWS), 4'd4, 4'(krg_pkg::CORES)}, OKAY);
    read_expect(12'h008, 32'h0, OKAY);
    read_expect(12'h00C, 32'h0, OKAY);
    read_expect(12'h020, 32'h0, OKAY);
    read_expect(12'h024, 32'h0, OKAY);
    read_expect(12'h030, 32'h0, OKAY);
    read_expect(12'h03C, 32'h0, OKAY);
    read_expect(12'h01C, 32'h0, SLVERR);
    read_expect(12'h028, 32'h0, SLVERR);
    read_expect(12'h060, 32'h0, SLVERR);
    read_expect(12'h0FC, 32'h0, SLVERR);
    read_expect(12'h200, 32'h0, SLVERR);
    read_expect(12'hFFC, 32'h0, SLVERR);
    read_expect(12'h001, 32'h0, SLVERR);
    read_expect(12'h102, 32'h0, SLVERR);
    write_expect(12'h01C, 32'h1, SLVERR);
    write_expect(12'h200, 32'h1, SLVERR);
    write_expect(12'h103, 32'h7, SLVERR);
    read_expect(12'h100, 32'h0, OKAY);
    write_expect(12'h000, 32'h1234_5678, OKAY);
    read_expect(12'h000, 32'h4B52_4702, OKAY);
    read_value(12'h018, data);
    check(data != 0, "PERMUTATIONS reads the core counter");

    $display("%0t prime table", $time);
    write_expect(12'h100 + 12'(4 * 5), 32'h0001_0001, OKAY);
    write_expect(12'h100 + 12'(4 * 0), 32'h3, OKAY);
    write_expect(12'h100 + 12'(4 * 63), 32'hFFFF_FFFF, OKAY);
    write_expect(12'h100 + 12'(4 * 40), 32'h8000_0001, OKAY);
    write_expect(12'h100 + 12'(4 * 5), 32'h0001_0000, SLVERR);
    write_expect(12'h100 + 12'(4 * 5), 32'h1, SLVERR);
    write_expect(12'h100 + 12'(4 * 6), 32'h1, SLVERR);
    write_expect(12'h100 + 12'(4 * 7), 32'h0, SLVERR);
    write_expect(12'h100 + 12'(4 * 8), 32'h2, SLVERR);
    read_expect(12'h100 + 12'(4 * 5), 32'h0001_0001, OKAY);
    read_expect(12'h100 + 12'(4 * 6), 32'h0, OKAY);
    read_expect(12'h100 + 12'(4 * 63), 32'hFFFF_FFFF, OKAY);
    read_expect(12'h038, 32'h0000_0021, OKAY);
    read_expect(12'h03C, 32'h8000_0100, OKAY);
    check_prime_port(6'd5, 1'b1, 32'h0001_0001, 6'd17);
    check_prime_port(6'd0, 1'b1, 32'h3, 6'd2);
    check_prime_port(6'd63, 1'b1, 32'hFFFF_FFFF, 6'd32);
    check_prime_port(6'd40, 1'b1, 32'h8000_0001, 6'd32);
    check_prime_port(6'd6, 1'b0, 32'h0, 6'd0);
    write_expect(12'h100 + 12'(4 * 6), 32'h0000_0007, OKAY);
    check_prime_port(6'd6, 1'b1, 32'h7, 6'd3);
    @(negedge axi_clk);

    $display("%0t write channel orders", $time);
    for (int order = 0; order < 3; order++) begin
      axi_write(12'h100 + 12'(4 * (10 + order)), 32'(101 + 2 * order), order, response);
      check(response == OKAY, "prime write by order");
      read_expect(12'h100 + 12'(4 * (10 + order)), 32'(101 + 2 * order), OKAY);
    end

    $display("%0t read and write of one register together", $time);
    fork
      write_expect(12'h128, 32'h0000_0BAD, OKAY);
      read_expect(12'h128, 32'h0000_0065, OKAY);
    join
    read_expect(12'h128, 32'h0000_0BAD, OKAY);
    fork
      write_expect(12'h128, 32'h0000_0C01, OKAY);
      begin
        axi_idle(2);
        read_expect(12'h128, 32'h0000_0BAD, OKAY);
      end
    join
    read_expect(12'h128, 32'h0000_0C01, OKAY);

    $display("%0t seed commit, then a sequencer read", $time);
    seed_read(6'd7, seed, entry_valid);
    check(!entry_valid, "entry 7 valid before any commit");
    commit_seed_entry(6'd7, seed_pattern(1), OKAY);
    read_expect(12'h030, 32'h0000_0080, OKAY);
    read_expect(12'h020, 32'h7, OKAY);
    read_expect(12'h044, seed_pattern(1)[63:32], OKAY);
    read_expect(12'h008, 32'h0, OKAY);
    seed_read(6'd7, seed, entry_valid);
    check(entry_valid && seed == seed_pattern(1), "entry 7 after commit");
    commit_seed_entry(6'd39, seed_pattern(2), OKAY);
    read_expect(12'h034, 32'h0000_0080, OKAY);
    seed_read(6'd39, seed, entry_valid);
    check(entry_valid && seed == seed_pattern(2), "entry 39 after commit");

    $display("%0t STATUS shows a pending commit", $time);
    stage_seed(seed_pattern(3));
    write_expect(12'h020, 32'd12, OKAY);
    pending_seen = 0;
    for (int delay = 0; delay < 8; delay++) begin
      fork
        write_expect(12'h024, 32'h0, OKAY);
        begin
          axi_idle(delay);
          read_value(12'h008, data);
          pending_seen += int'(data[1]);
        end
      join
    end
    check(pending_seen > 0, "STATUS never showed a pending commit");
    read_expect(12'h008, 32'h0, OKAY);

    $display("%0t commits racing sequencer reads", $time);
    for (int phase = 0; phase < 2; phase++) begin
      for (int gap = 0; gap < 3; gap++) begin
        automatic bit streaming = 1'b1;
        automatic int blocked_before = blocked_reads;
        stage_seed(seed_pattern(10 + 3 * phase + gap));
        write_expect(12'h020, 32'd12, OKAY);
        fork
          begin
            if (phase == 1) begin
              @(negedge core_clk);
            end
            while (streaming) begin
              read_valid = 1'b1;
              read_index = 6'd12;
              while (!read_ready) begin
                @(negedge core_clk);
              end
              @(negedge core_clk);
              read_valid = 1'b0;
              repeat (gap) @(negedge core_clk);
            end
          end
          begin
            write_expect(12'h024, 32'h0, OKAY);
            axi_idle(3);
            streaming = 1'b0;
          end
        join
        repeat (4) @(negedge core_clk);
        if (gap == 0) begin
          check(blocked_reads > blocked_before, "no read was held off by the commit");
        end
        seed_read(6'd12, seed, entry_valid);
        check(entry_valid && seed == seed_pattern(10 + 3 * phase + gap), "entry 12 after a racing commit");
        @(negedge axi_clk);
      end
    end

    $display("%0t error sticky and its clear", $time);
    pulse_bad_job();
    axi_idle(2);
    read_expect(12'h00C, 32'h1, OKAY);
    read_expect(12'h008, 32'h4, OKAY);
    read_expect(12'h010, 32'h1, OKAY);
    write_expect(12'h00C, 32'h0, OKAY);
    read_expect(12'h00C, 32'h1, OKAY);
    write_expect(12'h00C, 32'h1, OKAY);
    read_expect(12'h00C, 32'h0, OKAY);
    same_cycle_cases = 0;
    early_cases = 0;
    for (int delay = 0; delay < 14; delay++) begin
      fork
        write_expect(12'h00C, 32'h1, OKAY);
        begin
          // The clear is taken at the rising edge that raises bvalid
          automatic int axi_cycles = 0;
          do begin
            @(negedge axi_clk);
            axi_cycles++;
          end while (!axi_bvalid);
          clear_edge = 2 * axi_cycles - 1;
        end
        begin
          repeat (delay) @(negedge core_clk);
          pulse_bad_job();
          bad_edge = delay + 1;
        end
      join
      axi_idle(1);
      read_value(12'h00C, data);
      check(data[0] == (bad_edge >= clear_edge),
            $sformatf("sticky %0b with the bad job at edge %0d and the clear at %0d", data[0], bad_edge, clear_edge));
      same_cycle_cases += int'(bad_edge == clear_edge);
      early_cases += int'(bad_edge < clear_edge);
      write_expect(12'h00C, 32'h1, OKAY);
    end
    check(same_cycle_cases > 0 && early_cases > 0, "clear race not covered");

    $display("%0t core reset clears ERROR and the seed valid bits", $time);
    pulse_bad_job();
    axi_idle(2);
    read_expect(12'h00C, 32'h1, OKAY);
    core_reset(6);
    axi_idle(4);
    read_expect(12'h00C, 32'h0, OKAY);
    read_expect(12'h010, 32'h0, OKAY);
    read_expect(12'h030, 32'h0, OKAY);
    read_expect(12'h034, 32'h0, OKAY);
    read_expect(12'h100 + 12'(4 * 5), 32'h0001_0001, OKAY);
    seed_read(6'd7, seed, entry_valid);
    check(!entry_valid && seed == seed_pattern(1), "entry 7 after core reset");

    $display("%0t commit written while the core is in reset", $time);
    stage_seed(seed_pattern(30));
    write_expect(12'h020, 32'd20, OKAY);
    fork
      core_reset(24);
      begin
        axi_idle(3);
        read_expect(12'h008, 32'h1, OKAY);
        rises_before = request_rises;
        write_expect(12'h024, 32'h0, SLVERR);
        check(request_rises == rises_before, "request raised during core reset");
      end
    join
    axi_idle(4);
    read_expect(12'h030, 32'h0, OKAY);

    $display("%0t core reset during a pending commit", $time);
    immediate_cases = 0;
    for (int delay = 0; delay < 28; delay++) begin
      automatic int withdrawn_before = withdrawn_requests;
      status_delay = delay < 14 ? 1 : 3;
      stage_seed(seed_pattern(40 + delay));
      write_expect(12'h020, 32'd21, OKAY);
      commits_before = commit_total;
      rises_before = request_rises;
      fork
        axi_write(12'h024, 32'h0, 0, response);
        begin
          repeat (delay % 14) @(negedge core_clk);
          core_reset(4);
        end
      join
      axi_idle(6);
      read_value(12'h030, data);
      check(data == 0, "valid bit set after a commit cut by core reset");
      immediate_cases += int'(response == SLVERR && request_rises == rises_before);
      if (withdrawn_requests > withdrawn_before) begin
        check(response == SLVERR, "withdrawn request answered OKAY");
        check(commit_total == commits_before, "withdrawn request committed");
      end
      seed_read(6'd21, seed, entry_valid);
      check(!entry_valid, "entry 21 valid after a commit cut by core reset");
      write_expect(12'h024, 32'h0, OKAY);
      read_expect(12'h030, 32'h0020_0000, OKAY);
      seed_read(6'd21, seed, entry_valid);
      check(entry_valid && seed == seed_pattern(40 + delay), "commit after core reset");
      core_reset(4);
      axi_idle(4);
    end
    check(withdrawn_requests > 0, "no pending request was withdrawn");
    check(immediate_cases > 0, "no commit met the reset before its request");

    $display("%0t sequencer read held over a core reset", $time);
    read_valid = 1'b1;
    read_index = 6'd21;
    core_rst_pin_n = 1'b0;
    repeat (4) @(negedge core_clk);
    check(!read_ready, "read_ready during core reset");
    core_rst_pin_n = 1'b1;
    while (!core_rst_n) begin
      @(negedge core_clk);
    end
    check(read_ready, "read_ready low in the first cycle after core reset");
    @(negedge core_clk);
    read_valid = 1'b0;
    @(negedge core_clk);
    check(data_valid && !data_entry_valid, "read in the first cycle after core reset");
    axi_idle(4);

    $display("%0t AXI reset alone in the middle of staging", $time);
    pulse_bad_job();
    axi_idle(2);
    read_expect(12'h00C, 32'h1, OKAY);
    commit_seed_entry(6'd9, seed_pattern(60), OKAY);
    write_expect(12'h040, 32'hDEAD_0000, OKAY);
    write_expect(12'h044, 32'hDEAD_0001, OKAY);
    write_expect(12'h020, 32'd9, OKAY);
    rises_before = request_rises;
    commits_before = commit_total;
    axi_awaddr = 12'h048;
    axi_awvalid = 1'b1;
    axi_wdata = 32'hDEAD_0002;
    axi_wvalid = 1'b1;
    @(negedge axi_clk);
    axi_awvalid = 1'b0;
    axi_rst_pin_n = 1'b0;
    while (axi_rst_n) begin
      @(negedge axi_clk);
    end
    check(!axi_bvalid && !axi_awready && !axi_wready && !axi_arready && !axi_rvalid,
          "handshake outputs high in the first cycle of reset");
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_bready = 1'b0;
    axi_idle(4);
    axi_awaddr = 12'h020;
    axi_awvalid = 1'b1;
    axi_rst_pin_n = 1'b1;
    while (!axi_rst_n) begin
      @(negedge axi_clk);
    end
    check(axi_awready, "awready low in the first cycle after reset");
    @(negedge axi_clk);
    axi_awvalid = 1'b0;
    axi_wdata = 32'd9;
    axi_wvalid = 1'b1;
    while (!axi_wready) begin
      @(negedge axi_clk);
    end
    @(negedge axi_clk);
    axi_wvalid = 1'b0;
    axi_bready = 1'b1;
    while (!axi_bvalid) begin
      @(negedge axi_clk);
    end
    check(axi_bresp == OKAY, "first write after AXI reset");
    @(negedge axi_clk);
    axi_bready = 1'b0;
    check(request_rises == rises_before && commit_total == commits_before, "AXI reset started a commit");
    read_expect(12'h040, 32'h0, OKAY);
    read_expect(12'h044, 32'h0, OKAY);
    read_expect(12'h038, 32'h0, OKAY);
    read_expect(12'h128, 32'h0, OKAY);
    read_expect(12'h020, 32'h9, OKAY);
    read_expect(12'h030, 32'h0000_0200, OKAY);
    read_expect(12'h00C, 32'h0, OKAY);
    read_value(12'h010, data);
    check(data != 0, "ERROR_COUNT kept over AXI reset");
    pulse_bad_job();
    axi_idle(2);
    read_expect(12'h00C, 32'h1, OKAY);
    check_prime_port(6'd5, 1'b0, 32'h0, 6'd0);
    seed_read(6'd9, seed, entry_valid);
    check(entry_valid && seed == seed_pattern(60), "entry 9 changed by AXI reset");

    $display("%0t AXI reset with a read response waiting", $time);
    align_to_axi();
    axi_araddr = 12'h000;
    axi_arvalid = 1'b1;
    @(negedge axi_clk);
    axi_arvalid = 1'b0;
    while (!axi_rvalid) begin
      @(negedge axi_clk);
    end
    axi_rst_pin_n = 1'b0;
    while (axi_rst_n) begin
      @(negedge axi_clk);
    end
    check(!axi_rvalid && !axi_awready && !axi_arready && !axi_wready && !axi_bvalid,
          "handshake outputs high in the first cycle of an idle reset");
    axi_idle(4);
    axi_rst_pin_n = 1'b1;
    while (!axi_rst_n) begin
      @(negedge axi_clk);
    end
    check(!axi_rvalid && axi_arready && axi_awready, "read response kept over AXI reset");
    read_expect(12'h030, 32'h0000_0200, OKAY);

    axi_idle(4);
    if (errors == 0) begin
      $display("PASS: %0d commits, %0d held-off reads, %0d withdrawn requests", commit_total, blocked_reads,
               withdrawn_requests);
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200_000_000;
    $fatal(1, "timeout");
  end

endmodule
