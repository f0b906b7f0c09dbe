// Job sequencer: numbering, seed and prime lookup, dispatch and counters
//
// Job k goes to partition k mod 4 and slot (k div 4) mod CORES. We issue the
// head job only when its slot is free, which starts the seed table read, and
// the job then runs through a fixed four-cycle pipeline to the dispatch
// register without stalling. The prime table lies across the north strip, so
// its read gets a cycle of its own and the seed waits a cycle beside it. A
// slot stays busy for BUSY_CYCLES after issue because its registered ready bit
// shows our own dispatch only 11 cycles after issue (4 to the dispatch
// register, then the bus stage, the row stage, the partition input register,
// the next-job register, the partition ready register, the row ready register
// and the top's ready register), so at least 10 are needed and 11 leave a
// cycle of margin.
module krg_sequencer #(
  parameter int CORES = krg_pkg::CORES,
  parameter int BUSY_CYCLES = 11
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         head_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [37:0]  head_entry,
  // verilator lint_on UNUSEDSIGNAL
  output logic         head_pop,

  output logic         read_valid,
  input  logic         read_ready,
  output logic [5:0]   read_index,
  input  logic         data_valid,
  input  logic [255:0] data_seed,
  input  logic         data_entry_valid,

  output logic [5:0]   prime_index,
  input  logic [31:0]  prime_value,
  input  logic [5:0]   prime_width,
  input  logic         prime_valid,

  input  logic [15:0]  slot_ready,

  output logic [3:0]   dispatch_valid,
  output logic [1:0]   dispatch_slot,
  output logic [255:0] dispatch_seed,
  output logic [7:0]   dispatch_limb,
  output logic [31:0]  dispatch_prime,
  output logic [5:0]   dispatch_width,
  output logic [14:0]  dispatch_beats,
  output logic         dispatch_bad,

  input  logic [11:0]  core_squeezes,
  output logic [31:0]  error_count,
  output logic [31:0]  dispatched_count,
  output logic [31:0]  permutation_count
);

  localparam int BUSY_BITS = $clog2(BUSY_CYCLES);

  logic [1:0]           next_partition_q;
  logic [1:0]           next_slot_q;
  logic [15:0]          target_q;
  logic [BUSY_BITS-1:0] busy_q [16];
  logic [15:0]          slot_busy_q;
  logic [15:0]          slot_free;
  logic                 issue;

  logic [7:0]           issued_limb_q;
  logic [5:0]           issued_prime_q;
  logic [14:0]          issued_beats_q;
  logic                 issued_length_bad_q;
  logic [1:0]           issued_partition_q;
  logic [1:0]           issued_slot_q;

  logic [7:0]           read_limb_q;
  logic [14:0]          read_beats_q;
  logic                 read_length_bad_q;
  logic [1:0]           read_partition_q;
  logic [1:0]           read_slot_q;
  logic [31:0]          prime_lookup_value_q;
  logic [5:0]           prime_lookup_width_q;
  logic                 prime_lookup_valid_q;

  logic                 decide_valid_q;
  logic [255:0]         decide_seed_q;
  logic                 decide_entry_valid_q;
  logic [7:0]           decide_limb_q;
  logic [14:0]          decide_beats_q;
  logic                 decide_length_bad_q;
  logic [1:0]           decide_partition_q;
  logic [1:0]           decide_slot_q;
  logic [31:0]          prime_value_q;
  logic [5:0]           prime_width_q;
  logic                 prime_valid_q;
  logic                 bad;

  logic [3:0]           dispatch_valid_q;
  logic [1:0]           dispatch_slot_q;
  logic [255:0]         dispatch_seed_q;
  logic [7:0]           dispatch_limb_q;
  logic [31:0]          dispatch_prime_q;
  logic [5:0]           dispatch_width_q;
  logic [14:0]          dispatch_beats_q;
  logic                 dispatch_bad_q;

  logic [31:0]          error_count_q;
  logic [31:0]          dispatched_count_q;
  logic [4:0]           squeeze_sum_q;
  logic [31:0]          permutation_count_q;

  // Slot state
  // The busy bit is kept beside its counter so that the issue decision does
  // not wait on a counter compare.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int s = 0; s < 4; s++) begin
        slot_free[4*p+s] = (s < CORES) && !slot_busy_q[4*p+s] && slot_ready[4*p+s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_busy_q <= 16'd0;
      for (int i = 0; i < 16; i++) begin
        busy_q[i] <= '0;
      end
    end else begin
      for (int i = 0; i < 16; i++) begin
        if (issue && target_q[i]) begin
          slot_busy_q[i] <= 1'b1;
          busy_q[i] <= BUSY_BITS'(BUSY_CYCLES - 1);
        end else if (busy_q[i] != '0) begin
          busy_q[i] <= busy_q[i] - 1'b1;
        end else begin
          slot_busy_q[i] <= 1'b0;
        end
      end
    end
  end

  // Issue
  assign read_valid = head_valid & ((slot_free & target_q) != 16'd0);
  assign read_index = head_entry[37:32];
  assign issue = read_valid & read_ready;
  assign head_pop = issue;

  // Job numbering
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_partition_q <= 2'd0;
      next_slot_q <= 2'd0;
    end else if (issue) begin
      next_partition_q <= next_partition_q + 2'd1;
      if (next_partition_q == 2'd3) begin
        next_slot_q <= (next_slot_q == 2'(CORES - 1)) ? 2'd0 : next_slot_q + 2'd1;
      end
    end
  end

  // The target slot is also kept one-hot, which keeps a decoder out of the
  // issue path. Bit 4p+s moves to partition p+1, and from partition 3 on to
  // partition 0 of the next slot.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      target_q <= 16'd1;
    end else if (issue) begin
      for (int p = 0; p < 4; p++) begin
        for (int s = 0; s < 4; s++) begin
          if (p > 0) begin
            target_q[4*p+s] <= target_q[4*(p-1)+s];
          end else if (s == 0) begin
            target_q[s] <= target_q[12+CORES-1];
          end else begin
            target_q[s] <= target_q[12+s-1] && s < CORES;
          end
        end
      end
    end
  end

  // Seed read in flight, prime lookup. These registers follow the head in
  // every cycle: only their value in the cycle after an issue is read, by the
  // prime lookup and the read stage below. Loaded on issue alone, they sat
  // behind a clock gate whose enable, the issue decision itself, missed
  // setup by 68 ps at the gate (top run 29).
  always_ff @(posedge clk) begin
    issued_limb_q <= head_entry[31:24];
    issued_prime_q <= head_entry[23:18];
    issued_beats_q <= head_entry[17:3];
    issued_length_bad_q <= head_entry[0];
    issued_partition_q <= next_partition_q;
    issued_slot_q <= next_slot_q;
  end

  assign prime_index = issued_prime_q;

  always_ff @(posedge clk) begin
    read_limb_q <= issued_limb_q;
    read_beats_q <= issued_length_bad_q ? 15'd0 : issued_beats_q;
    read_length_bad_q <= issued_length_bad_q;
    read_partition_q <= issued_partition_q;
    read_slot_q <= issued_slot_q;
    prime_lookup_value_q <= prime_value;
    prime_lookup_width_q <= prime_width;
    prime_lookup_valid_q <= prime_valid;
  end

  // Seed and prime side by side
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decide_valid_q <= 1'b0;
    end else begin
      decide_valid_q <= data_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (data_valid) begin
      decide_seed_q <= data_seed;
      decide_entry_valid_q <= data_entry_valid;
      decide_limb_q <= read_limb_q;
      decide_beats_q <= read_beats_q;
      decide_length_bad_q <= read_length_bad_q;
      decide_partition_q <= read_partition_q;
      decide_slot_q <= read_slot_q;
      prime_value_q <= prime_lookup_value_q;
      prime_width_q <= prime_lookup_width_q;
      prime_valid_q <= prime_lookup_valid_q;
    end
  end

  // Bad-job decision and dispatch register
  assign bad = decide_length_bad_q | ~decide_entry_valid_q | ~prime_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dispatch_valid_q <= 4'd0;
    end else begin
      dispatch_valid_q <= {4{decide_valid_q}} & (4'd1 << decide_partition_q);
    end
  end

  always_ff @(posedge clk) begin
    if (decide_valid_q) begin
      dispatch_slot_q <= decide_slot_q;
      dispatch_seed_q <= decide_seed_q;
      dispatch_limb_q <= decide_limb_q;
      dispatch_prime_q <= prime_value_q;
      dispatch_width_q <= prime_width_q;
      dispatch_beats_q <= decide_beats_q;
      dispatch_bad_q <= bad;
    end
  end

  assign dispatch_valid = dispatch_valid_q;
  assign dispatch_slot = dispatch_slot_q;
  assign dispatch_seed = dispatch_seed_q;
  assign dispatch_limb = dispatch_limb_q;
  assign dispatch_prime = dispatch_prime_q;
  assign dispatch_width = dispatch_width_q;
  assign dispatch_beats = dispatch_beats_q;
  assign dispatch_bad = dispatch_bad_q;

  // Counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_count_q <= 32'd0;
      dispatched_count_q <= 32'd0;
      squeeze_sum_q <= 5'd0;
      permutation_count_q <= 32'd0;
    end else begin
      error_count_q <= error_count_q + 32'(decide_valid_q & bad);
      dispatched_count_q <= dispatched_count_q + 32'(decide_valid_q);
      squeeze_sum_q <= 5'(core_squeezes[2:0]) + 5'(core_squeezes[5:3]) + 5'(core_squeezes[8:6]) + 5'(core_squeezes[11:9]);
      permutation_count_q <= permutation_count_q + 32'(squeeze_sum_q);
    end
  end

  assign error_count = error_count_q;
  assign dispatched_count = dispatched_count_q;
  assign permutation_count = permutation_count_q;

endmodule
