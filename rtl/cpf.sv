// Lapwing coprocessor request/response fabric
//
// Requests enter the eight cluster ingress buffers, cross stage-1 elements
// R1.0 and R1.1, eight links and stage-2 elements R2.0 and R2.1, and leave
// through the eight coprocessor egresses. Responses take the mirror path from
// the coprocessor ingress buffers through P1, the links and P2 to the tag table
// of the issuing cluster, which drives its transfer-register port.
module cpf (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  input  logic         cl0_req_valid,
  input  logic [63:0]  cl0_req_flit,
  output logic         cl0_req_credit,
  output logic         cl0_xfer_valid,
  output logic [6:0]   cl0_xfer_tag,
  output logic [7:0]   cl0_xfer_addr,
  output logic [1:0]   cl0_xfer_words,
  output logic [63:0]  cl0_xfer_data,
  output logic [1:0]   cl0_xfer_status,
  output logic         cl0_xfer_error,

  input  logic         cl1_req_valid,
  input  logic [63:0]  cl1_req_flit,
  output logic         cl1_req_credit,
  output logic         cl1_xfer_valid,
  output logic [6:0]   cl1_xfer_tag,
  output logic [7:0]   cl1_xfer_addr,
  output logic [1:0]   cl1_xfer_words,
  output logic [63:0]  cl1_xfer_data,
  output logic [1:0]   cl1_xfer_status,
  output logic         cl1_xfer_error,

  input  logic         cl2_req_valid,
  input  logic [63:0]  cl2_req_flit,
  output logic         cl2_req_credit,
  output logic         cl2_xfer_valid,
  output logic [6:0]   cl2_xfer_tag,
  output logic [7:0]   cl2_xfer_addr,
  output logic [1:0]   cl2_xfer_words,
  output logic [63:0]  cl2_xfer_data,
  output logic [1:0]   cl2_xfer_status,
  output logic         cl2_xfer_error,

  input  logic         cl3_req_valid,
  input  logic [63:0]  cl3_req_flit,
  output logic         cl3_req_credit,
  output logic         cl3_xfer_valid,
  output logic [6:0]   cl3_xfer_tag,
  output logic [7:0]   cl3_xfer_addr,
  output logic [1:0]   cl3_xfer_words,
  output logic [63:0]  cl3_xfer_data,
  output logic [1:0]   cl3_xfer_status,
  output logic         cl3_xfer_error,

  input  logic         cl4_req_valid,
  input  logic [63:0]  cl4_req_flit,
  output logic         cl4_req_credit,
  output logic         cl4_xfer_valid,
  output logic [6:0]   cl4_xfer_tag,
  output logic [7:0]   cl4_xfer_addr,
  output logic [1:0]   cl4_xfer_words,
  output logic [63:0]  cl4_xfer_data,
  output logic [1:0]   cl4_xfer_status,
  output logic         cl4_xfer_error,

  input  logic         cl5_req_valid,
  input  logic [63:0]  cl5_req_flit,
  output logic         cl5_req_credit,
  output logic         cl5_xfer_valid,
  output logic [6:0]   cl5_xfer_tag,
  output logic [7:0]   cl5_xfer_addr,
  output logic [1:0]   cl5_xfer_words,
  output logic [63:0]  cl5_xfer_data,
  output logic [1:0]   cl5_xfer_status,
  output logic         cl5_xfer_error,

  input  logic         cl6_req_valid,
  input  logic [63:0]  cl6_req_flit,
  output logic         cl6_req_credit,
  output logic         cl6_xfer_valid,
  output logic [6:0]   cl6_xfer_tag,
  output logic [7:0]   cl6_xfer_addr,
  output logic [1:0]   cl6_xfer_words,
  output logic [63:0]  cl6_xfer_data,
  output logic [1:0]   cl6_xfer_status,
  output logic         cl6_xfer_error,

  input  logic         cl7_req_valid,
  input  logic [63:0]  cl7_req_flit,
  output logic         cl7_req_credit,
  output logic         cl7_xfer_valid,
  output logic [6:0]   cl7_xfer_tag,
  output logic [7:0]   cl7_xfer_addr,
  output logic [1:0]   cl7_xfer_words,
  output logic [63:0]  cl7_xfer_data,
  output logic [1:0]   cl7_xfer_status,
  output logic         cl7_xfer_error,

  output logic         cp0_req_valid,
  output logic [63:0]  cp0_req_flit,
  input  logic         cp0_req_credit,
  input  logic         cp0_rsp_valid,
  input  logic [75:0]  cp0_rsp_flit,
  output logic         cp0_rsp_credit,

  output logic         cp1_req_valid,
  output logic [63:0]  cp1_req_flit,
  input  logic         cp1_req_credit,
  input  logic         cp1_rsp_valid,
  input  logic [75:0]  cp1_rsp_flit,
  output logic         cp1_rsp_credit,

  output logic         cp2_req_valid,
  output logic [63:0]  cp2_req_flit,
  input  logic         cp2_req_credit,
  input  logic         cp2_rsp_valid,
  input  logic [75:0]  cp2_rsp_flit,
  output logic         cp2_rsp_credit,

  output logic         cp3_req_valid,
  output logic [63:0]  cp3_req_flit,
  input  logic         cp3_req_credit,
  input  logic         cp3_rsp_valid,
  input  logic [75:0]  cp3_rsp_flit,
  output logic         cp3_rsp_credit,

  output logic         cp4_req_valid,
  output logic [63:0]  cp4_req_flit,
  input  logic         cp4_req_credit,
  input  logic         cp4_rsp_valid,
  input  logic [75:0]  cp4_rsp_flit,
  output logic         cp4_rsp_credit,

  output logic         cp5_req_valid,
  output logic [63:0]  cp5_req_flit,
  input  logic         cp5_req_credit,
  input  logic         cp5_rsp_valid,
  input  logic [75:0]  cp5_rsp_flit,
  output logic         cp5_rsp_credit,

  output logic         cp6_req_valid,
  output logic [63:0]  cp6_req_flit,
  input  logic         cp6_req_credit,
  input  logic         cp6_rsp_valid,
  input  logic [75:0]  cp6_rsp_flit,
  output logic         cp6_rsp_credit,

  output logic         cp7_req_valid,
  output logic [63:0]  cp7_req_flit,
  input  logic         cp7_req_credit,
  input  logic         cp7_rsp_valid,
  input  logic [75:0]  cp7_rsp_flit,
  output logic         cp7_rsp_credit,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         apb_irq,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int IN_DEPTH = 8;
  localparam int QUEUE_DEPTH = 2;
  localparam int LINK_DEPTH = 6;

  // resets
  logic core_reset;
  logic apb_reset;
  logic handshake_reset;

  cpf_reset_synchronizer core_reset_synchronizer (
    .clk        (clk),
    .reset_n_in (rst_n),
    .reset      (core_reset)
  );

  cpf_reset_synchronizer apb_reset_synchronizer (
    .clk        (pclk),
    .reset_n_in (presetn),
    .reset      (apb_reset)
  );

  cpf_reset_synchronizer handshake_reset_synchronizer (
    .clk        (clk),
    .reset_n_in (presetn),
    .reset      (handshake_reset)
  );

  // pins
  logic [7:0]       cluster_req_valid;
  logic [7:0][63:0] cluster_req_flit;
  logic [7:0]       cluster_req_credit;
  logic [7:0]       cluster_xfer_valid;
  logic [7:0][6:0]  cluster_xfer_tag;
  logic [7:0][7:0]  cluster_xfer_addr;
  logic [7:0][1:0]  cluster_xfer_words;
  logic [7:0][63:0] cluster_xfer_data;
  logic [7:0][1:0]  cluster_xfer_status;
  logic [7:0]       cluster_xfer_error;
  logic [7:0]       coprocessor_req_valid;
  logic [7:0][63:0] coprocessor_req_flit;
  logic [7:0]       coprocessor_req_credit;
  logic [7:0]       coprocessor_rsp_valid;
  logic [7:0][75:0] coprocessor_rsp_flit;
  logic [7:0]       coprocessor_rsp_credit;

  assign cluster_req_valid[0] = cl0_req_valid;
  assign cluster_req_flit[0] = cl0_req_flit;
  assign cl0_req_credit = cluster_req_credit[0];
  assign cl0_xfer_valid = cluster_xfer_valid[0];
  assign cl0_xfer_tag = cluster_xfer_tag[0];
  assign cl0_xfer_addr = cluster_xfer_addr[0];
  assign cl0_xfer_words = cluster_xfer_words[0];
  assign cl0_xfer_data = cluster_xfer_data[0];
  assign cl0_xfer_status = cluster_xfer_status[0];
  assign cl0_xfer_error = cluster_xfer_error[0];

  assign cluster_req_valid[1] = cl1_req_valid;
  assign cluster_req_flit[1] = cl1_req_flit;
  assign cl1_req_credit = cluster_req_credit[1];
  assign cl1_xfer_valid = cluster_xfer_valid[1];
  assign cl1_xfer_tag = cluster_xfer_tag[1];
  assign cl1_xfer_addr = cluster_xfer_addr[1];
  assign cl1_xfer_words = cluster_xfer_words[1];
  assign cl1_xfer_data = cluster_xfer_data[1];
  assign cl1_xfer_status = cluster_xfer_status[1];
  assign cl1_xfer_error = cluster_xfer_error[1];

  assign cluster_req_valid[2] = cl2_req_valid;
  assign cluster_req_flit[2] = cl2_req_flit;
  assign cl2_req_credit = cluster_req_credit[2];
  assign cl2_xfer_valid = cluster_xfer_valid[2];
  assign cl2_xfer_tag = cluster_xfer_tag[2];
  assign cl2_xfer_addr = cluster_xfer_addr[2];
  assign cl2_xfer_words = cluster_xfer_words[2];
  assign cl2_xfer_data = cluster_xfer_data[2];
  assign cl2_xfer_status = cluster_xfer_status[2];
  assign cl2_xfer_error = cluster_xfer_error[2];

  assign cluster_req_valid[3] = cl3_req_valid;
  assign cluster_req_flit[3] = cl3_req_flit;
  assign cl3_req_credit = cluster_req_credit[3];
  assign cl3_xfer_valid = cluster_xfer_valid[3];
  assign cl3_xfer_tag = cluster_xfer_tag[3];
  assign cl3_xfer_addr = cluster_xfer_addr[3];
  assign cl3_xfer_words = cluster_xfer_words[3];
  assign cl3_xfer_data = cluster_xfer_data[3];
  assign cl3_xfer_status = cluster_xfer_status[3];
  assign cl3_xfer_error = cluster_xfer_error[3];

  assign cluster_req_valid[4] = cl4_req_valid;
  assign cluster_req_flit[4] = cl4_req_flit;
  assign cl4_req_credit = cluster_req_credit[4];
  assign cl4_xfer_valid = cluster_xfer_valid[4];
  assign cl4_xfer_tag = cluster_xfer_tag[4];
  assign cl4_xfer_addr = cluster_xfer_addr[4];
  assign cl4_xfer_words = cluster_xfer_words[4];
  assign cl4_xfer_data = cluster_xfer_data[4];
  assign cl4_xfer_status = cluster_xfer_status[4];
  assign cl4_xfer_error = cluster_xfer_error[4];

  assign cluster_req_valid[5] = cl5_req_valid;
  assign cluster_req_flit[5] = cl5_req_flit;
  assign cl5_req_credit = cluster_req_credit[5];
  assign cl5_xfer_valid = cluster_xfer_valid[5];
  assign cl5_xfer_tag = cluster_xfer_tag[5];
  assign cl5_xfer_addr = cluster_xfer_addr[5];
  assign cl5_xfer_words = cluster_xfer_words[5];
  assign cl5_xfer_data = cluster_xfer_data[5];
  assign cl5_xfer_status = cluster_xfer_status[5];
  assign cl5_xfer_error = cluster_xfer_error[5];

  assign cluster_req_valid[6] = cl6_req_valid;
  assign cluster_req_flit[6] = cl6_req_flit;
  assign cl6_req_credit = cluster_req_credit[6];
  assign cl6_xfer_valid = cluster_xfer_valid[6];
  assign cl6_xfer_tag = cluster_xfer_tag[6];
  assign cl6_xfer_addr = cluster_xfer_addr[6];
  assign cl6_xfer_words = cluster_xfer_words[6];
  assign cl6_xfer_data = cluster_xfer_data[6];
  assign cl6_xfer_status = cluster_xfer_status[6];
  assign cl6_xfer_error = cluster_xfer_error[6];

  assign cluster_req_valid[7] = cl7_req_valid;
  assign cluster_req_flit[7] = cl7_req_flit;
  assign cl7_req_credit = cluster_req_credit[7];
  assign cl7_xfer_valid = cluster_xfer_valid[7];
  assign cl7_xfer_tag = cluster_xfer_tag[7];
  assign cl7_xfer_addr = cluster_xfer_addr[7];
  assign cl7_xfer_words = cluster_xfer_words[7];
  assign cl7_xfer_data = cluster_xfer_data[7];
  assign cl7_xfer_status = cluster_xfer_status[7];
  assign cl7_xfer_error = cluster_xfer_error[7];

  assign cp0_req_valid = coprocessor_req_valid[0];
  assign cp0_req_flit = coprocessor_req_flit[0];
  assign coprocessor_req_credit[0] = cp0_req_credit;
  assign coprocessor_rsp_valid[0] = cp0_rsp_valid;
  assign coprocessor_rsp_flit[0] = cp0_rsp_flit;
  assign cp0_rsp_credit = coprocessor_rsp_credit[0];

  assign cp1_req_valid = coprocessor_req_valid[1];
  assign cp1_req_flit = coprocessor_req_flit[1];
  assign coprocessor_req_credit[1] = cp1_req_credit;
  assign coprocessor_rsp_valid[1] = cp1_rsp_valid;
  assign coprocessor_rsp_flit[1] = cp1_rsp_flit;
  assign cp1_rsp_credit = coprocessor_rsp_credit[1];

  assign cp2_req_valid = coprocessor_req_valid[2];
  assign cp2_req_flit = coprocessor_req_flit[2];
  assign coprocessor_req_credit[2] = cp2_req_credit;
  assign coprocessor_rsp_valid[2] = cp2_rsp_valid;
  assign coprocessor_rsp_flit[2] = cp2_rsp_flit;
  assign cp2_rsp_credit = coprocessor_rsp_credit[2];

  assign cp3_req_valid = coprocessor_req_valid[3];
  assign cp3_req_flit = coprocessor_req_flit[3];
  assign coprocessor_req_credit[3] = cp3_req_credit;
  assign coprocessor_rsp_valid[3] = cp3_rsp_valid;
  assign coprocessor_rsp_flit[3] = cp3_rsp_flit;
  assign cp3_rsp_credit = coprocessor_rsp_credit[3];

  assign cp4_req_valid = coprocessor_req_valid[4];
  assign cp4_req_flit = coprocessor_req_flit[4];
  assign coprocessor_req_credit[4] = cp4_req_credit;
  assign coprocessor_rsp_valid[4] = cp4_rsp_valid;
  assign coprocessor_rsp_flit[4] = cp4_rsp_flit;
  assign cp4_rsp_credit = coprocessor_rsp_credit[4];

  assign cp5_req_valid = coprocessor_req_valid[5];
  assign cp5_req_flit = coprocessor_req_flit[5];
  assign coprocessor_req_credit[5] = cp5_req_credit;
  assign coprocessor_rsp_valid[5] = cp5_rsp_valid;
  assign coprocessor_rsp_flit[5] = cp5_rsp_flit;
  assign cp5_rsp_credit = coprocessor_rsp_credit[5];

  assign cp6_req_valid = coprocessor_req_valid[6];
  assign cp6_req_flit = coprocessor_req_flit[6];
  assign coprocessor_req_credit[6] = cp6_req_credit;
  assign coprocessor_rsp_valid[6] = cp6_rsp_valid;
  assign coprocessor_rsp_flit[6] = cp6_rsp_flit;
  assign cp6_rsp_credit = coprocessor_rsp_credit[6];

  assign cp7_req_valid = coprocessor_req_valid[7];
  assign cp7_req_flit = coprocessor_req_flit[7];
  assign coprocessor_req_credit[7] = cp7_req_credit;
  assign coprocessor_rsp_valid[7] = cp7_rsp_valid;
  assign coprocessor_rsp_flit[7] = cp7_rsp_flit;
  assign cp7_rsp_credit = coprocessor_rsp_credit[7];

  // error sources: request ingress, tag table, response ingress, egress
  logic [31:0]      error_valid;
  logic [31:0][3:0] error_type;
  logic [31:0][9:0] error_tag;
  logic [31:0]      error_lost;

  // control signals
  logic [7:0]       stamp;
  logic [7:0]       inject;
  logic             bist_start;
  logic             bist_active;
  logic             bist_busy;
  logic             bist_done;
  logic             bist_refused;
  logic [7:0]       bist_pass;
  logic             bist_read;
  logic [6:0]       bist_read_address;
  logic             bist_write;
  logic [6:0]       bist_write_address;
  logic [7:0][63:0] bist_write_data;
  logic [7:0][63:0] ram_read_data;
  logic [7:0]       outstanding_any;
  logic [7:0]       request_empty;
  logic [7:0]       response_empty;
  logic             buffers_empty;

  assign buffers_empty = &request_empty & &response_empty;

  // request ingress
  logic [7:0][3:0]    request_offer_valid;
  logic [7:0][3:0]    request_offer_open;
  logic [7:0][255:0]  request_offer_flit;
  logic [7:0][3:0]    request_accept;
  logic [7:0]         check_valid;
  logic [7:0][6:0]    check_tag;
  logic [7:0]         check_outstanding;
  logic [7:0]         allocate_valid;
  logic [7:0][6:0]    allocate_tag;
  logic [7:0][17:0]   allocate_fields;

  for (genvar i = 0; i < 8; i++) begin : request_ingress
    cpf_request_ingress #(
      .CLUSTER (i),
      .DEPTH   (IN_DEPTH)
    ) ingress (
      .clk               (clk),
      .reset             (core_reset),
      .scan_en           (scan_en),
      .req_valid         (cluster_req_valid[i]),
      .req_flit          (cluster_req_flit[i]),
      .req_credit        (cluster_req_credit[i]),
      .offer_valid       (request_offer_valid[i]),
      .offer_open        (request_offer_open[i]),
      .offer_flit        (request_offer_flit[i]),
      .accept            (request_accept[i]),
      .check_valid       (check_valid[i]),
      .check_tag         (check_tag[i]),
      .check_outstanding (check_outstanding[i]),
      .allocate_valid    (allocate_valid[i]),
      .allocate_tag      (allocate_tag[i]),
      .allocate_fields   (allocate_fields[i]),
      .bist_busy         (bist_busy),
      .empty             (request_empty[i]),
      .error_valid       (error_valid[i]),
      .error_type        (error_type[i]),
      .error_tag         (error_tag[i]),
      .error_lost        (error_lost[i])
    );
  end

  // request stage 1: R1.x takes clusters 4x to 4x+3 and routes on {dest[2], tag[1]}
  logic [1:0][3:0]   r1_head_valid;
  logic [1:0][3:0]   r1_head_open;
  logic [1:0][255:0] r1_head_flit;
  logic [1:0][3:0]   r1_pop;

  for (genvar x = 0; x < 2; x++) begin : r1
    cpf_switch_element #(
      .WIDTH (64),
      .DEPTH (QUEUE_DEPTH)
    ) element (
      .clk         (clk),
      .reset       (core_reset),
      .scan_en     (scan_en),
      .offer_valid (request_offer_valid[4*x +: 4]),
      .offer_open  (request_offer_open[4*x +: 4]),
      .offer_flit  (request_offer_flit[4*x +: 4]),
      .accept      (request_accept[4*x +: 4]),
      .head_valid  (r1_head_valid[x]),
      .head_open   (r1_head_open[x]),
      .head_flit   (r1_head_flit[x]),
      .pop         (r1_pop[x])
    );
  end

  // request links: link 4x+o runs from R1.x output o to R2.o[1] input {x, o[0]}
  logic [7:0][3:0]   request_link_offer_valid;
  logic [7:0][3:0]   request_link_offer_open;
  logic [7:0][255:0] request_link_offer_flit;
  logic [7:0][3:0]   request_link_accept;

  for (genvar l = 0; l < 8; l++) begin : request_link
    cpf_link_buffer #(
      .WIDTH     (64),
      .DEPTH     (LINK_DEPTH),
      .ROUTE_LSB (61)
    ) link (
      .clk         (clk),
      .reset       (core_reset),
      .scan_en     (scan_en),
      .send_open   (r1_head_open[l/4][l%4]),
      .send_valid  (r1_head_valid[l/4][l%4]),
      .send_flit   (r1_head_flit[l/4][(l%4)*64 +: 64]),
      .send_pop    (r1_pop[l/4][l%4]),
      .offer_valid (request_link_offer_valid[l]),
      .offer_open  (request_link_offer_open[l]),
      .offer_flit  (request_link_offer_flit[l]),
      .accept      (request_link_accept[l])
    );
  end

  // request stage 2: R2.k routes on dest[1:0] to coprocessor 4k + dest[1:0]
  logic [1:0][15:0]   r2_offer_valid;
  logic [1:0][15:0]   r2_offer_open;
  logic [1:0][1023:0] r2_offer_flit;
  logic [1:0][15:0]   r2_accept;
  logic [1:0][3:0]    r2_head_valid;
  logic [1:0][255:0]  r2_head_flit;
  logic [1:0][3:0]    r2_pop;

  for (genvar k = 0; k < 2; k++) begin : r2
    for (genvar n = 0; n < 4; n++) begin : input_link
      localparam int LINK = 4*(n/2) + 2*k + n%2;

      assign r2_offer_valid[k][4*n +: 4] = request_link_offer_valid[LINK];
      assign r2_offer_open[k][4*n +: 4] = request_link_offer_open[LINK];
      assign r2_offer_flit[k][256*n +: 256] = request_link_offer_flit[LINK];
      assign request_link_accept[LINK] = r2_accept[k][4*n +: 4];
    end

    cpf_switch_element #(
      .WIDTH (64),
      .DEPTH (QUEUE_DEPTH)
    ) element (
      .clk         (clk),
      .reset       (core_reset),
      .scan_en     (scan_en),
      .offer_valid (r2_offer_valid[k]),
      .offer_open  (r2_offer_open[k]),
      .offer_flit  (r2_offer_flit[k]),
      .accept      (r2_accept[k]),
      .head_valid  (r2_head_valid[k]),
      .head_open   (),
      .head_flit   (r2_head_flit[k]),
      .pop         (r2_pop[k])
    );
  end

  // coprocessor egress
  for (genvar j = 0; j < 8; j++) begin : egress
    cpf_coprocessor_egress egress (
      .clk         (clk),
      .reset       (core_reset),
      .scan_en     (scan_en),
      .req_credit  (coprocessor_req_credit[j]),
      .req_valid   (coprocessor_req_valid[j]),
      .req_flit    (coprocessor_req_flit[j]),
      .head_valid  (r2_head_valid[j/4][j%4]),
      .head_flit   (r2_head_flit[j/4][(j%4)*64 +: 64]),
      .head_pop    (r2_pop[j/4][j%4]),
      .error_valid (error_valid[24 + j]),
      .error_type  (error_type[24 + j]),
      .error_tag   (error_tag[24 + j]),
      .error_lost  (error_lost[24 + j])
    );
  end

  // response ingress
  logic [7:0][3:0]    response_offer_valid;
  logic [7:0][3:0]    response_offer_open;
  logic [7:0][303:0]  response_offer_flit;
  logic [7:0][3:0]    response_accept;

  for (genvar j = 0; j < 8; j++) begin : response_ingress
    cpf_response_ingress #(
      .DEPTH (IN_DEPTH)
    ) ingress (
      .clk         (clk),
      .reset       (core_reset),
      .scan_en     (scan_en),
      .rsp_valid   (coprocessor_rsp_valid[j]),
      .rsp_flit    (coprocessor_rsp_flit[j]),
      .rsp_credit  (coprocessor_rsp_credit[j]),
      .offer_valid (response_offer_valid[j]),
      .offer_open  (response_offer_open[j]),
      .offer_flit  (response_offer_flit[j]),
      .accept      (response_accept[j]),
      .empty       (response_empty[j]),
      .error_valid (error_valid[16 + j]),
      .error_type  (error_type[16 + j]),
      .error_tag   (error_tag[16 + j]),
      .error_lost  (error_lost[16 + j])
    );
  end

  // response stage 1: P1.x takes coprocessors 4x to 4x+3 and routes on {tag[9], tag[1]}
  logic [1:0][3:0]   p1_head_valid;
  logic [1:0][3:0]   p1_head_open;
  logic [1:0][303:0] p1_head_flit;
  logic [1:0][3:0]   p1_pop;

  for (genvar x = 0; x < 2; x++) begin : p1
    cpf_switch_element #(
      .WIDTH (76),
      .DEPTH (QUEUE_DEPTH)
    ) element (
      .clk         (clk),
      .reset       (core_reset),
      .scan_en     (scan_en),
      .offer_valid (response_offer_valid[4*x +: 4]),
      .offer_open  (response_offer_open[4*x +: 4]),
      .offer_flit  (response_offer_flit[4*x +: 4]),
      .accept      (response_accept[4*x +: 4]),
      .head_valid  (p1_head_valid[x]),
      .head_open   (p1_head_open[x]),
      .head_flit   (p1_head_flit[x]),
      .pop         (p1_pop[x])
    );
  end

  // response links: link 4x+o runs from P1.x output o to P2.o[1] input {x, o[0]}
  logic [7:0][3:0]   response_link_offer_valid;
  logic [7:0][3:0]   response_link_offer_open;
  logic [7:0][303:0] response_link_offer_flit;
  logic [7:0][3:0]   response_link_accept;

  for (genvar l = 0; l < 8; l++) begin : response_link
    cpf_link_buffer #(
      .WIDTH     (76),
      .DEPTH     (LINK_DEPTH),
      .ROUTE_LSB (73)
    ) link (
      .clk         (clk),
      .reset       (core_reset),
      .scan_en     (scan_en),
      .send_open   (p1_head_open[l/4][l%4]),
      .send_valid  (p1_head_valid[l/4][l%4]),
      .send_flit   (p1_head_flit[l/4][(l%4)*76 +: 76]),
      .send_pop    (p1_pop[l/4][l%4]),
      .offer_valid (response_link_offer_valid[l]),
      .offer_open  (response_link_offer_open[l]),
      .offer_flit  (response_link_offer_flit[l]),
      .accept      (response_link_accept[l])
    );
  end

  // response stage 2: P2.k routes on tag[8:7] to cluster 4k + tag[8:7]
  logic [1:0][15:0]   p2_offer_valid;
  logic [1:0][15:0]   p2_offer_open;
  logic [1:0][1215:0] p2_offer_flit;
  logic [1:0][15:0]   p2_accept;
  logic [1:0][3:0]    p2_head_valid;
  logic [1:0][303:0]  p2_head_flit;
  logic [1:0][3:0]    p2_pop;

  for (genvar k = 0; k < 2; k++) begin : p2
    for (genvar n = 0; n < 4; n++) begin : input_link
      localparam int LINK = 4*(n/2) + 2*k + n%2;

      assign p2_offer_valid[k][4*n +: 4] = response_link_offer_valid[LINK];
      assign p2_offer_open[k][4*n +: 4] = response_link_offer_open[LINK];
      assign p2_offer_flit[k][304*n +: 304] = response_link_offer_flit[LINK];
      assign response_link_accept[LINK] = p2_accept[k][4*n +: 4];
    end

    cpf_switch_element #(
      .WIDTH (76),
      .DEPTH (QUEUE_DEPTH)
    ) element (
      .clk         (clk),
      .reset       (core_reset),
      .scan_en     (scan_en),
      .offer_valid (p2_offer_valid[k]),
      .offer_open  (p2_offer_open[k]),
      .offer_flit  (p2_offer_flit[k]),
      .accept      (p2_accept[k]),
      .head_valid  (p2_head_valid[k]),
      .head_open   (),
      .head_flit   (p2_head_flit[k]),
      .pop         (p2_pop[k])
    );
  end

  // tag tables
  for (genvar c = 0; c < 8; c++) begin : tag_table
    cpf_tag_table #(
      .CLUSTER (c)
    ) table_unit (
      .clk                (clk),
      .reset              (core_reset),
      .scan_en            (scan_en),
      .check_valid        (check_valid[c]),
      .check_tag          (check_tag[c]),
      .check_outstanding  (check_outstanding[c]),
      .allocate_valid     (allocate_valid[c]),
      .allocate_tag       (allocate_tag[c]),
      .allocate_fields    (allocate_fields[c]),
      .response_valid     (p2_head_valid[c/4][c%4]),
      .response_flit      (p2_head_flit[c/4][(c%4)*76 +: 76]),
      .response_pop       (p2_pop[c/4][c%4]),
      .xfer_valid         (cluster_xfer_valid[c]),
      .xfer_tag           (cluster_xfer_tag[c]),
      .xfer_addr          (cluster_xfer_addr[c]),
      .xfer_words         (cluster_xfer_words[c]),
      .xfer_data          (cluster_xfer_data[c]),
      .xfer_status        (cluster_xfer_status[c]),
      .xfer_error         (cluster_xfer_error[c]),
      .stamp              (stamp),
      .inject             (inject[c]),
      .bist_active        (bist_active),
      .bist_read          (bist_read),
      .bist_read_address  (bist_read_address),
      .bist_write         (bist_write),
      .bist_write_address (bist_write_address),
      .bist_write_data    (bist_write_data[c]),
      .ram_read_data      (ram_read_data[c]),
      .outstanding_any    (outstanding_any[c]),
      .error_valid        (error_valid[8 + c]),
      .error_type         (error_type[8 + c]),
      .error_tag          (error_tag[8 + c]),
      .error_lost         (error_lost[8 + c])
    );
  end

  // BIST
  cpf_bist bist (
    .clk           (clk),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .start         (bist_start),
    .idle          (buffers_empty & ~|outstanding_any),
    .inject        (inject),
    .read          (bist_read),
    .read_address  (bist_read_address),
    .write         (bist_write),
    .write_address (bist_write_address),
    .write_data    (bist_write_data),
    .read_data     (ram_read_data),
    .active        (bist_active),
    .busy          (bist_busy),
    .done          (bist_done),
    .refused       (bist_refused),
    .pass          (bist_pass)
  );

  // registers and APB
  cpf_register_file register_file (
    .pclk            (pclk),
    .apb_reset       (apb_reset),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .apb_irq         (apb_irq),
    .clk             (clk),
    .reset           (core_reset),
    .handshake_reset (handshake_reset),
    .scan_en         (scan_en),
    .stamp           (stamp),
    .inject          (inject),
    .bist_start      (bist_start),
    .bist_busy       (bist_busy),
    .bist_done       (bist_done),
    .bist_refused    (bist_refused),
    .bist_pass       (bist_pass),
    .outstanding_any (outstanding_any),
    .buffers_empty   (buffers_empty),
    .error_valid     (error_valid),
    .error_type      (error_type),
    .error_tag       (error_tag),
    .error_lost      (error_lost)
  );

  // scan chains are stitched in the netlist
  assign scan_out = '0;

endmodule
