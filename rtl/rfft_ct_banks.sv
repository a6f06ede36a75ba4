module rfft_ct_banks
  import rfft_lane_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  input  logic                                write_valid,
  input  logic [7:0]                          write_select,
  input  logic [7:0]                          write_address,
  input  logic [BANK_WIDTH-1:0]               write_data,

  input  logic                                read_request,
  input  logic [7:0]                          read_address,
  output logic                                read_grant,

  input  logic                                debug_request,
  input  logic [BANKS-1:0]                    debug_select,
  input  logic [7:0]                          debug_address,
  output logic                                debug_grant,

  output logic [BANKS-1:0][BANK_WIDTH-1:0]    bank_data,
  output logic                                debug_valid,
  output logic [BANK_WIDTH-1:0]               debug_data
);

  // grant: writer, then DMA reader (all banks), then debug (one bank)
  // Every request arrives from a register, with its bank already decoded, so each pin register below sees at
  // most two gates after a register, whichever bank of the row it stands by.
  assign read_grant = read_request & ~write_valid;
  assign debug_grant = debug_request & ~write_valid & ~read_request;

  // shared write data, loaded only for writer cycles
  logic                  data_clk;
  logic [BANK_WIDTH-1:0] bank_write_data;

  rfft_clock_gate u_data_gate (
    .clk(clk),
    .enable(write_valid | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    bank_write_data <= write_data;
  end

  // shared address, because a cycle gives the banks to one requester only
  // The address follows the read request, not its grant, to keep the grant off this path. A debug read is
  // granted only in a cycle without a write or a read request, so the address always matches the grant.
  logic [7:0] bank_address;

  always_ff @(posedge clk) begin
    if (write_valid) begin
      bank_address <= write_address;
    end else if (read_request) begin
      bank_address <= read_address;
    end else begin
      bank_address <= debug_address;
    end
  end

  // per-bank pin registers and macros
  for (genvar k = 0; k < BANKS; k++) begin : bank
    logic       write_hit;
    logic       debug_hit;
    logic       enable;
    logic       write;

    assign write_hit = write_select[k];
    assign debug_hit = debug_select[k] & ~write_valid & ~read_request;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        enable <= 1'b0;
        write <= 1'b0;
      end else begin
        enable <= write_hit | read_grant | debug_hit;
        write <= write_hit;
      end
    end

    rfft_sram_256x128 u_bank (
      .clk(clk),
      .enable(enable),
      .write(write),
      .address(bank_address),
      .write_data(bank_write_data),
      .read_data(bank_data[k])
    );
  end

  // debug read: bank word is out of the macro two cycles after the grant
  logic                 debug_issued;
  logic [BANKS-1:0]     debug_issued_select;
  logic [BANKS-1:0]     debug_read_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      debug_issued <= 1'b0;
      debug_valid <= 1'b0;
    end else begin
      debug_issued <= debug_grant;
      debug_valid <= debug_issued;
    end
  end

  always_ff @(posedge clk) begin
    if (debug_grant) begin
      debug_issued_select <= debug_select;
    end
    debug_read_select <= debug_issued_select;
  end

  always_comb begin
    debug_data = '0;
    for (int k = 0; k < BANKS; k++) begin
      debug_data |= {BANK_WIDTH{debug_read_select[k]}} & bank_data[k];
    end
  end

endmodule
