// Formal harness: request ingress 2 with and without the reset of any_held, under any rst_n
//
// Two copies of one cluster's slice (core reset synchronizer, BIST, request
// ingress 2 and tag table 2) see the same inputs, and the second copy's
// ingress keeps no reset on any_held. Every input is free and registered,
// rst_n included. The outputs that leave the slice must agree in every cycle.
module ingress_reset_miter #(
  parameter bit STRETCH = 1'b1
) (
  input logic         next_rst_n,
  input logic         next_req_valid,
  input logic [63:0]  next_req_flit,
  input logic [3:0]   next_accept,
  input logic         next_response_valid,
  input logic [75:0]  next_response_flit,
  input logic [7:0]   next_stamp,
  input logic [7:0]   next_inject,
  input logic         next_bist_start,
  input logic         next_idle,
  input logic [447:0] next_other_ram_data
);

  logic clk;

  formal_clock clock (
    .clk (clk)
  );

  // registered inputs
  logic         rst_n;
  logic         rst_n_low;
  logic         req_valid;
  logic [63:0]  req_flit;
  logic [3:0]   accept;
  logic         response_valid;
  logic [75:0]  response_flit;
  logic [7:0]   stamp;
  logic [7:0]   inject;
  logic         bist_start;
  logic         idle;
  logic [447:0] other_ram_data;

  // No assumption is made on rst_n, which can be low for a single cycle. The
  // core reset synchronizer holds every core reset for at least two cycles.
  // Every flop starts at 0, so rst_n starts high and the zeroed synchronizer
  // gives a two-cycle reset at power-up.
  assign rst_n = ~rst_n_low;

  always_ff @(posedge clk) begin
    rst_n_low <= ~next_rst_n;
    req_valid <= next_req_valid;
    req_flit <= next_req_flit;
    accept <= next_accept;
    response_valid <= next_response_valid;
    response_flit <= next_response_flit;
    stamp <= next_stamp;
    inject <= next_inject;
    bist_start <= next_bist_start;
    idle <= next_idle;
    other_ram_data <= next_other_ram_data;
  end

  // both slices
  logic [909:0]        observed_reference;
  logic [909:0]        observed_mutant;
  logic                error_valid_reference;
  logic                error_valid_mutant;
  logic [13:0]         error_record_reference;
  logic [13:0]         error_record_mutant;

  ingress_reset_slice #(.MUTANT(1'b0), .STRETCH(STRETCH)) reference (
    .clk, .rst_n, .req_valid, .req_flit, .accept, .response_valid, .response_flit, .stamp, .inject, .bist_start,
    .idle, .other_ram_data,
    .observed     (observed_reference),
    .error_valid  (error_valid_reference),
    .error_record (error_record_reference)
  );

  ingress_reset_slice #(.MUTANT(1'b1), .STRETCH(STRETCH)) mutant (
    .clk, .rst_n, .req_valid, .req_flit, .accept, .response_valid, .response_flit, .stamp, .inject, .bist_start,
    .idle, .other_ram_data,
    .observed     (observed_mutant),
    .error_valid  (error_valid_mutant),
    .error_record (error_record_mutant)
  );

  // The error log loads the ingress's error type and tag only behind its error_valid.
  always_comb begin
    assert (observed_reference == observed_mutant);
    assert (error_valid_reference == error_valid_mutant);
    assert (!error_valid_reference || error_record_reference == error_record_mutant);
  end

endmodule

// One cluster's slice, wired as in cpf
module ingress_reset_slice #(
  parameter bit MUTANT = 1'b0,
  parameter bit STRETCH = 1'b1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         req_valid,
  input  logic [63:0]  req_flit,
  input  logic [3:0]   accept,
  input  logic         response_valid,
  input  logic [75:0]  response_flit,
  input  logic [7:0]   stamp,
  input  logic [7:0]   inject,
  input  logic         bist_start,
  input  logic         idle,
  input  logic [447:0] other_ram_data,
  output logic [909:0] observed,
  output logic         error_valid,
  output logic [13:0]  error_record
);

  localparam int CLUSTER = 2;
  localparam int DEPTH = 8;

  // core reset, or two plain flops for the check that must fail
  logic core_reset;

  if (STRETCH) begin : stretched
    cpf_reset_synchronizer core_reset_synchronizer (
      .clk        (clk),
      .reset_n_in (rst_n),
      .reset      (core_reset)
    );
  end else begin : plain
    plain_reset_synchronizer core_reset_synchronizer (
      .clk        (clk),
      .reset_n_in (rst_n),
      .reset      (core_reset)
    );
  end

  // ingress
  logic [3:0]   offer_valid;
  logic [3:0]   offer_open;
  logic [255:0] offer_flit;
  logic         req_credit;
  logic         check_valid;
  logic [6:0]   check_tag;
  logic         check_outstanding;
  logic         allocate_valid;
  logic [6:0]   allocate_tag;
  logic [17:0]  allocate_fields;
  logic         bist_active;
  logic         bist_busy;
  logic         empty;
  logic [3:0]   error_type;
  logic [9:0]   error_tag;
  logic         error_lost;

  if (MUTANT) begin : mutated
    cpf_request_ingress_mutant #(.CLUSTER(CLUSTER), .DEPTH(DEPTH)) ingress (
      .clk, .reset(core_reset), .scan_en(1'b0), .req_valid, .req_flit, .req_credit, .offer_valid, .offer_open,
      .offer_flit, .accept, .check_valid, .check_tag, .check_outstanding, .allocate_valid, .allocate_tag,
      .allocate_fields, .bist_busy, .empty, .error_valid, .error_type, .error_tag, .error_lost
    );
  end else begin : original
    cpf_request_ingress #(.CLUSTER(CLUSTER), .DEPTH(DEPTH)) ingress (
      .clk, .reset(core_reset), .scan_en(1'b0), .req_valid, .req_flit, .req_credit, .offer_valid, .offer_open,
      .offer_flit, .accept, .check_valid, .check_tag, .check_outstanding, .allocate_valid, .allocate_tag,
      .allocate_fields, .bist_busy, .empty, .error_valid, .error_type, .error_tag, .error_lost
    );
  end

  assign error_record = {error_type, error_tag};

  // tag table
  logic             response_pop;
  logic             xfer_valid;
  logic [6:0]       xfer_tag;
  logic [7:0]       xfer_addr;
  logic [1:0]       xfer_words;
  logic [63:0]      xfer_data;
  logic [1:0]       xfer_status;
  logic             xfer_error;
  logic             bist_read;
  logic [6:0]       bist_read_address;
  logic             bist_write;
  logic [6:0]       bist_write_address;
  logic [7:0][63:0] bist_write_data;
  logic [7:0][63:0] ram_read_data;
  logic             outstanding_any;
  logic             table_error_valid;
  logic [3:0]       table_error_type;
  logic [9:0]       table_error_tag;
  logic             table_error_lost;

  cpf_tag_table #(.CLUSTER(CLUSTER)) table_unit (
    .clk, .reset(core_reset), .scan_en(1'b0), .check_valid, .check_tag, .check_outstanding, .allocate_valid,
    .allocate_tag, .allocate_fields, .response_valid, .response_flit, .response_pop, .xfer_valid, .xfer_tag,
    .xfer_addr, .xfer_words, .xfer_data, .xfer_status, .xfer_error, .stamp, .inject(inject[CLUSTER]), .bist_active,
    .bist_read, .bist_read_address, .bist_write, .bist_write_address, .bist_write_data(bist_write_data[CLUSTER]),
    .ram_read_data(ram_read_data[CLUSTER]), .outstanding_any, .error_valid(table_error_valid),
    .error_type(table_error_type), .error_tag(table_error_tag), .error_lost(table_error_lost)
  );

  // The other seven tables' read data is free.
  for (genvar c = 0; c < 8; c++) begin : other_ram
    if (c < CLUSTER) begin : below
      assign ram_read_data[c] = other_ram_data[c * 64 +: 64];
    end else if (c > CLUSTER) begin : above
      assign ram_read_data[c] = other_ram_data[(c - 1) * 64 +: 64];
    end
  end

  // BIST
  logic       bist_done;
  logic       bist_refused;
  logic [7:0] bist_pass;

  cpf_bist bist (
    .clk, .reset(core_reset), .scan_en(1'b0), .start(bist_start), .idle(idle & empty & ~outstanding_any), .inject,
    .read(bist_read), .read_address(bist_read_address), .write(bist_write), .write_address(bist_write_address),
    .write_data(bist_write_data), .read_data(ram_read_data), .active(bist_active), .busy(bist_busy),
    .done(bist_done), .refused(bist_refused), .pass(bist_pass)
  );

  // outputs that leave the slice
  assign observed = {offer_valid, offer_open, offer_flit, req_credit, empty, error_valid, error_lost, xfer_valid,
                     xfer_tag, xfer_addr, xfer_words, xfer_data, xfer_status, xfer_error, response_pop,
                     table_error_valid, table_error_type, table_error_tag, table_error_lost, bist_read,
                     bist_read_address, bist_write, bist_write_address, bist_write_data, outstanding_any,
                     bist_busy, bist_done, bist_refused, bist_pass};

endmodule

// Two plain flops without the stretch, which pass a core reset of one cycle
module plain_reset_synchronizer (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk) begin
    first_stage <= reset_n_in;
    second_stage <= first_stage;
  end

  assign reset = ~second_stage;

endmodule
