// Request ingress of one cluster: input buffer, tag check and credit return
//
// Flits are written from the pins into the input buffer with the cluster
// number in tag[9:7], while an arrival register keeps the tag index and word
// count for the check in the next cycle. A passing check allocates the tag and
// offers the entry at once, and a failing one frees the entry and logs the
// error. While the BIST runs, and then until the last held entry is checked,
// arrivals are held and checked one a cycle, oldest first.
module cpf_request_ingress #(
  parameter int CLUSTER = 0,
  parameter int DEPTH = 12
) (
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,

  input  logic               req_valid,
  input  logic [63:0]        req_flit,
  output logic               req_credit,

  output logic [3:0]         offer_valid,
  output logic [3:0]         offer_open,
  output logic [4*64-1:0]    offer_flit,
  input  logic [3:0]         accept,

  output logic               check_valid,
  output logic [6:0]         check_tag,
  input  logic               check_outstanding,
  output logic               allocate_valid,
  output logic [6:0]         allocate_tag,
  output logic [17:0]        allocate_fields,

  input  logic               bist_busy,
  output logic               empty,

  output logic               error_valid,
  output logic [3:0]         error_type,
  output logic [9:0]         error_tag,
  output logic               error_lost
);

  localparam logic [2:0] CLUSTER_FIELD = 3'(CLUSTER);
  localparam logic [3:0] DUPLICATE_TAG = 4'd1;
  localparam logic [3:0] BAD_WORD_COUNT = 4'd2;
  localparam logic [3:0] REQUEST_OVERRUN = 4'd3;

  logic [DEPTH-1:0]       free_entry;
  logic                   full;
  logic [DEPTH-1:0]       entry_valid;
  logic [DEPTH-1:0][63:0] entry_flit;
  logic [DEPTH-1:0]       held_next;
  logic [DEPTH-1:0]       oldest_held_next;
  logic                   fresh_pass;
  logic [DEPTH-1:0]       make_ready;
  logic [DEPTH-1:0]       drop;
  logic                   arrival_valid;
  logic                   arrival_overrun;
  logic [DEPTH-1:0]       arrival_entry;
  logic [6:0]             arrival_tag;
  logic [DEPTH-1:0]       check_entry;
  logic                   check_words_good;

  // input buffer
  cpf_input_buffer #(
    .WIDTH          (64),
    .DEPTH          (DEPTH),
    .READY_ON_WRITE (1'b0)
  ) buffer (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .write_open   (req_valid),
    .write_valid  (req_valid),
    .write_flit   ({req_flit[63:61], CLUSTER_FIELD, req_flit[57:0]}),
    .write_route  ({req_flit[63], req_flit[52]}),
    .free_entry   (free_entry),
    .full         (full),
    .fresh_entry  (arrival_entry & {DEPTH{fast_check}}),
    .fresh_pass   (fresh_pass),
    .make_ready   (make_ready),
    .drop         (drop),
    .offer_valid  (offer_valid),
    .offer_open   (offer_open),
    .offer_flit   (offer_flit),
    .accept       (accept),
    .entry_valid  (entry_valid),
    .entry_flit   (entry_flit),
    .oldest_mask  (held_next),
    .oldest_entry (oldest_held_next)
  );

  assign empty = ~|entry_valid;

  // held entries
  logic [DEPTH-1:0] held;
  logic             any_held;
  logic             hold_arrival;
  logic             fast_check;
  logic             held_check;

  // The BIST's state reaches every cluster slice, so each ingress keeps its own
  // copy a cycle late. The BIST waits a cycle longer before it decides a start.
  logic bist_hold;

  always_ff @(posedge clk) begin
    if (reset) begin
      bist_hold <= 1'b0;
    end else begin
      bist_hold <= bist_busy;
    end
  end

  assign hold_arrival = arrival_valid & (bist_hold | any_held);
  assign fast_check = arrival_valid & ~bist_hold & ~any_held;
  assign held_check = any_held & ~bist_hold;
  assign held_next = (held & ~(check_entry & {DEPTH{held_check}})) | (arrival_entry & {DEPTH{hold_arrival}});

  always_ff @(posedge clk) begin
    if (reset) begin
      held <= '0;
      any_held <= 1'b0;
    end else begin
      held <= held_next;
      any_held <= |held_next;
    end
  end

  // arrival and check registers
  logic [6:0] held_tag;
  logic       held_words_good;
  logic       arrival_clk;

  always_comb begin
    held_tag = '0;
    held_words_good = 1'b0;
    for (int e = 0; e < DEPTH; e++) begin
      held_tag = held_tag | ({7{oldest_held_next[e]}} & entry_flit[e][57:51]);
      held_words_good = held_words_good | (oldest_held_next[e] & (entry_flit[e][37] ^ entry_flit[e][36]));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      arrival_valid <= 1'b0;
      arrival_overrun <= 1'b0;
    end else begin
      arrival_valid <= req_valid & ~full;
      arrival_overrun <= req_valid & full;
    end
  end

  cpf_clock_gate arrival_gate (
    .clk       (clk),
    .enable    (req_valid | arrival_valid | arrival_overrun | held_check),
    .scan_en   (scan_en),
    .gated_clk (arrival_clk)
  );

  // The entry, tag and word count of the next cycle's check are chosen a cycle
  // early, from the oldest held entry or else from the pins, so that the tag
  // table's lookup starts from a register.
  always_ff @(posedge arrival_clk) begin
    arrival_entry <= free_entry;
    arrival_tag <= req_flit[57:51];
    if (|held_next) begin
      check_entry <= oldest_held_next;
      check_tag <= held_tag;
      check_words_good <= held_words_good;
    end else begin
      check_entry <= free_entry;
      check_tag <= req_flit[57:51];
      check_words_good <= req_flit[37] ^ req_flit[36];
    end
  end

  // tag check
  logic check_fail;

  assign check_valid = fast_check | held_check;
  assign fresh_pass = fast_check & ~check_outstanding & check_words_good;
  assign allocate_valid = check_valid & ~check_outstanding & check_words_good;
  assign check_fail = check_valid & (check_outstanding | ~check_words_good);
  assign allocate_tag = check_tag;
  assign make_ready = check_entry & {DEPTH{allocate_valid}};
  assign drop = check_entry & {DEPTH{check_fail}};

  // table fields: opcode, destination, word count, address
  always_comb begin
    allocate_fields = '0;
    for (int e = 0; e < DEPTH; e++) begin
      allocate_fields = allocate_fields | ({18{check_entry[e]}} & {entry_flit[e][50:46], entry_flit[e][63:61], entry_flit[e][37:36], entry_flit[e][45:38]});
    end
  end

  // error record
  logic       error_found;
  logic       error_clk;
  logic [3:0] found_type;
  logic [6:0] found_tag;

  assign error_found = check_fail | arrival_overrun;

  always_comb begin
    if (check_fail) begin
      found_type = check_outstanding ? DUPLICATE_TAG : BAD_WORD_COUNT;
      found_tag = check_tag;
    end else begin
      found_type = REQUEST_OVERRUN;
      found_tag = arrival_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      error_valid <= 1'b0;
      error_lost <= 1'b0;
    end else begin
      error_valid <= error_found;
      error_lost <= check_fail & arrival_overrun;
    end
  end

  // The record is written at every check, since the check's result comes too
  // late for a clock gate. The error log reads it only behind error_valid.
  cpf_clock_gate error_gate (
    .clk       (clk),
    .enable    (check_valid | arrival_overrun),
    .scan_en   (scan_en),
    .gated_clk (error_clk)
  );

  always_ff @(posedge error_clk) begin
    error_type <= found_type;
    error_tag <= {CLUSTER_FIELD, found_tag};
  end

  // credit return
  localparam int OWED_BITS = $clog2(DEPTH + 17);

  logic [4:0]           released;
  logic [4:0]           released_last;
  logic [OWED_BITS-1:0] owed;
  logic [OWED_BITS-1:0] owed_total;
  logic [OWED_BITS-1:0] owed_less;
  logic [2:0]           announce_count;
  logic                 announced;
  logic                 credit_open;
  logic                 pulse;

  assign released = {check_fail, accept};

  // We add each cycle's releases one cycle late to keep the adder off the
  // accept path. The stored count can then sit one below zero for a cycle, and
  // the late releases always make it good.
  always_comb begin
    owed_total = owed;
    for (int r = 0; r < 5; r++) begin
      owed_total = owed_total + OWED_BITS'(released_last[r]);
    end
  end

  assign owed_less = owed_total - OWED_BITS'(1);
  assign credit_open = announced | (announce_count == 3'd7);
  assign pulse = credit_open & ((owed_total != '0) | (|released));

  always_ff @(posedge clk) begin
    if (reset) begin
      released_last <= '0;
      owed <= OWED_BITS'(DEPTH);
      announce_count <= '0;
      announced <= 1'b0;
      req_credit <= 1'b0;
    end else begin
      released_last <= released;
      owed <= pulse ? owed_less : owed_total;
      if (!announced) begin
        announce_count <= announce_count + 3'd1;
      end
      announced <= credit_open;
      req_credit <= pulse;
    end
  end

endmodule
