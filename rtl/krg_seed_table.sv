// Seed table in the core domain. A commit from the AXI slave arrives as a
// request level. We take it by capturing the index and the seed into write
// registers beside the macro, write the macro from them in the next cycle,
// taking the port from the sequencer, which sees read_ready low and retries,
// and raise the acknowledge level in the cycle after the write. The
// acknowledge stays up until the request falls. After a core reset the
// request must be seen low once before it is obeyed, so a request left over
// from before the reset, which the slave is about to withdraw, can never
// commit. The request is registered here before it is taken, because it
// comes from the AXI slave across the north strip; the arming still watches
// the raw level, so the register's reset value can't arm it.
module krg_seed_table (
  input  logic         core_clk,
  input  logic         rst_n,

  input  logic         commit_request,
  input  logic [5:0]   commit_index,
  input  logic [255:0] commit_seed,
  output logic         commit_acknowledge,

  input  logic         read_valid,
  output logic         read_ready,
  input  logic [5:0]   read_index,
  output logic         data_valid,
  output logic [255:0] data_seed,
  output logic         data_entry_valid,

  output logic [63:0]  seed_valid
);

  logic         request_q;
  logic         armed_q;
  logic         acknowledge_q;
  logic         commit_accept;
  logic         write_q;
  logic [5:0]   write_index_q;
  logic [255:0] write_seed_q;
  logic         ram_write;
  logic         read_accept;
  logic         read_q;
  logic         read_entry_valid_q;
  logic         data_valid_q;
  logic         data_entry_valid_q;
  logic [63:0]  seed_valid_q;
  logic         ram_enable;
  logic [5:0]   ram_address;
  logic [255:0] ram_read_data;
  logic [255:0] data_seed_q;

  // Port arbitration: the write cycle takes the port
  assign commit_accept = request_q & ~acknowledge_q & ~write_q & armed_q;
  assign ram_write = write_q & rst_n;
  assign read_ready = rst_n & ~write_q;
  assign read_accept = read_valid & read_ready;

  // Commit handshake
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      request_q <= 1'b0;
      armed_q <= 1'b0;
      acknowledge_q <= 1'b0;
      write_q <= 1'b0;
    end else begin
      request_q <= commit_request;
      armed_q <= armed_q | ~commit_request;
      write_q <= commit_accept;
      acknowledge_q <= write_q | (acknowledge_q & request_q);
    end
  end

  assign commit_acknowledge = acknowledge_q;

  // Write registers beside the macro
  always_ff @(posedge core_clk) begin
    if (commit_accept) begin
      write_index_q <= commit_index;
      write_seed_q <= commit_seed;
    end
  end

  // Entry valid bits, set with the write
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      seed_valid_q <= '0;
    end else if (write_q) begin
      seed_valid_q[write_index_q] <= 1'b1;
    end
  end

  assign seed_valid = seed_valid_q;

  // Macro
  assign ram_enable = ram_write | read_accept;
  assign ram_address = write_q ? write_index_q : read_index;

  krg_ram_64x256 u_ram (
    .clk        (core_clk),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (write_seed_q),
    .read_data  (ram_read_data)
  );

  // Read pipeline
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      read_q <= 1'b0;
      data_valid_q <= 1'b0;
    end else begin
      read_q <= read_accept;
      data_valid_q <= read_q;
    end
  end

  always_ff @(posedge core_clk) begin
    read_entry_valid_q <= seed_valid_q[read_index];
    data_entry_valid_q <= read_entry_valid_q;
    data_seed_q <= ram_read_data;
  end

  assign data_valid = data_valid_q;
  assign data_seed = data_seed_q;
  assign data_entry_valid = data_entry_valid_q;

endmodule
