// Tag table of one cluster
//
// Each tag has an outstanding bit and a timeout bit in flops, and a tag RAM
// word with its transfer address, word count, coprocessor, opcode, issue
// stamp and parity. A passing request check sets the bit and writes the word.
// A response leaving P2 reads the word, and in the next cycle the table checks
// the bit and the parity and loads the transfer output registers. In idle read
// cycles a scanner walks the tags and marks those half the stamp range old.
module cpf_tag_table #(
  parameter int CLUSTER = 0
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        check_valid,
  input  logic [6:0]  check_tag,
  output logic        check_outstanding,
  input  logic        allocate_valid,
  input  logic [6:0]  allocate_tag,
  input  logic [17:0] allocate_fields,

  input  logic        response_valid,
  input  logic [75:0] response_flit,
  output logic        response_pop,

  output logic        xfer_valid,
  output logic [6:0]  xfer_tag,
  output logic [7:0]  xfer_addr,
  output logic [1:0]  xfer_words,
  output logic [63:0] xfer_data,
  output logic [1:0]  xfer_status,
  output logic        xfer_error,

  input  logic [7:0]  stamp,
  input  logic        inject,

  input  logic        bist_active,
  input  logic        bist_read,
  input  logic [6:0]  bist_read_address,
  input  logic        bist_write,
  input  logic [6:0]  bist_write_address,
  input  logic [63:0] bist_write_data,
  output logic [63:0] ram_read_data,

  output logic        outstanding_any,

  output logic        error_valid,
  output logic [3:0]  error_type,
  output logic [9:0]  error_tag,
  output logic        error_lost
);

  localparam logic [2:0] CLUSTER_FIELD = CLUSTER[2:0];
  localparam logic [3:0] UNKNOWN_TAG = 4'd5;
  localparam logic [3:0] PARITY = 4'd6;
  localparam logic [3:0] TIMEOUT = 4'd7;

  logic [127:0] outstanding;
  logic [127:0] timed_out;

  // 128:1 bit select as a predecoded AND-OR, which maps shallower than a
  // tree of 2:1 muxes on the request check path
  function automatic logic select_bit(input logic [127:0] bits, input logic [6:0] index);
    logic [15:0] high;
    logic [7:0]  low;
    logic        found;
    for (int group = 0; group < 16; group++) begin
      high[group] = index[6:3] == 4'(group);
    end
    for (int entry = 0; entry < 8; entry++) begin
      low[entry] = index[2:0] == 3'(entry);
    end
    found = 1'b0;
    for (int position = 0; position < 128; position++) begin
      found = found | (bits[position] & high[position / 8] & low[position % 8]);
    end
    select_bit = found;
  endfunction

  // request check
  assign check_outstanding = check_valid & select_bit(outstanding, check_tag);
  assign outstanding_any = |outstanding;

  // P2 departure and scan slot
  logic [4:0]   departure_run;
  logic         steal;
  logic         scan_slot;
  logic [127:0] scan_needed;
  logic [6:0]   scan_pointer;
  logic         scan_read;

  assign steal = departure_run == 5'd16;
  assign response_pop = response_valid & ~steal & ~bist_active;
  assign scan_slot = ~response_pop & ~bist_active;
  assign scan_needed = outstanding & ~timed_out;
  assign scan_read = scan_slot & select_bit(scan_needed, scan_pointer);

  always_ff @(posedge clk) begin
    if (reset) begin
      departure_run <= 5'd0;
    end else if (response_pop) begin
      departure_run <= departure_run + 5'd1;
    end else begin
      departure_run <= 5'd0;
    end
  end

  // scan pointer
  always_ff @(posedge clk) begin
    if (reset) begin
      scan_pointer <= 7'd0;
    end else if (scan_slot) begin
      scan_pointer <= scan_pointer + 7'd1;
    end
  end

  // A registered copy of the reset opens the gates below, because the reset
  // itself arrives too late for a gate's enable. The reset synchronizer makes
  // every reset last at least two cycles, so the gated bits are cleared at
  // the end of its second cycle.
  logic reset_registered;

  always_ff @(posedge clk) begin
    reset_registered <= reset;
  end

  // tag RAM ports
  logic        ram_read;
  logic [6:0]  ram_read_address;
  logic        ram_write;
  logic [6:0]  ram_write_address;
  logic [63:0] ram_write_data;
  logic        entry_parity;
  logic [63:0] entry_word;

  assign entry_parity = ^{stamp, allocate_fields} ^ inject;
  assign entry_word = {37'd0, entry_parity, stamp, allocate_fields};

  // The port reads in every scan slot, needed or not, to keep the 128:1
  // select of the scan pointer off the RAM enable.
  assign ram_read = bist_active ? bist_read : response_pop | scan_slot;
  assign ram_read_address = bist_active ? bist_read_address : response_pop ? response_flit[72:66] : scan_pointer;
  assign ram_write = bist_active ? bist_write : allocate_valid;
  assign ram_write_address = bist_active ? bist_write_address : allocate_tag;
  assign ram_write_data = bist_active ? bist_write_data : entry_word;

  cpf_tag_ram u_tag_ram (
    .clk           (clk),
    .read          (ram_read),
    .read_address  (ram_read_address),
    .read_data     (ram_read_data),
    .write         (ram_write),
    .write_address (ram_write_address),
    .write_data    (ram_write_data)
  );

  // lookup and scan-check stage
  logic        lookup_valid;
  logic        lookup_collided;
  logic        lookup_clear;
  logic        scan_valid;
  logic        stage_outstanding;
  logic [9:0]  stage_tag;
  logic [63:0] lookup_data;
  logic [1:0]  lookup_status;
  logic        head_outstanding;
  logic        pop_outstanding;
  logic        scan_outstanding;
  logic        next_outstanding;

  // The outstanding bit of the next stage tag is read a cycle early, to keep
  // the 128:1 select off the RAM-to-transfer path. A lookup that releases the
  // same tag in that cycle clears it. The BIST state comes from across the
  // die, so it selects last.
  assign head_outstanding = select_bit(outstanding, response_flit[72:66]);
  assign pop_outstanding = head_outstanding & ~(lookup_clear & (stage_tag[6:0] == response_flit[72:66]));
  assign scan_outstanding = ~(lookup_clear & (stage_tag[6:0] == scan_pointer));

  always_comb begin
    if (bist_active) begin
      next_outstanding = scan_outstanding;
    end else if (response_valid & ~steal) begin
      next_outstanding = pop_outstanding;
    end else begin
      next_outstanding = scan_outstanding;
    end
  end

  // A response whose tag is allocated in its departure cycle reads the word
  // from before that write, so we treat its tag as not outstanding.
  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_valid <= 1'b0;
      lookup_collided <= 1'b0;
      scan_valid <= 1'b0;
      stage_outstanding <= 1'b0;
    end else begin
      lookup_valid <= response_pop;
      lookup_collided <= allocate_valid & (allocate_tag == response_flit[72:66]);
      scan_valid <= scan_read;
      stage_outstanding <= next_outstanding;
    end
  end

  assign lookup_clear = lookup_valid & ~lookup_collided;

  // The stage tag is loaded in every cycle, since each use of it is
  // qualified by lookup_valid or scan_valid of the same stage.
  always_ff @(posedge clk) begin
    if (response_pop) begin
      stage_tag <= response_flit[75:66];
    end else begin
      stage_tag <= {CLUSTER_FIELD, scan_pointer};
    end
  end

  // The data register follows the P2 head whenever the queue holds a flit,
  // popped or not, and lookup_valid marks the cycles in which it is used.
  logic lookup_data_clk;

  cpf_clock_gate u_lookup_data_gate (
    .clk       (clk),
    .enable    (response_valid),
    .scan_en   (scan_en),
    .gated_clk (lookup_data_clk)
  );

  always_ff @(posedge lookup_data_clk) begin
    lookup_data <= response_flit[65:2];
    lookup_status <= response_flit[1:0];
  end

  // outstanding, parity and age checks
  logic       transfer;
  logic       parity_error;
  logic       deliver;
  logic       entry_old;
  logic       timeout_found;

  assign transfer = lookup_clear & stage_outstanding;
  assign parity_error = ^ram_read_data[26:0];
  assign deliver = transfer & ~parity_error;
  assign entry_old = (stamp - ram_read_data[25:18]) >= 8'd128;
  assign timeout_found = scan_valid & stage_outstanding & entry_old;

  // transfer output registers
  always_ff @(posedge clk) begin
    if (reset) begin
      xfer_valid <= 1'b0;
      xfer_error <= 1'b0;
    end else begin
      xfer_valid <= transfer;
      xfer_error <= transfer & parity_error;
    end
  end

  // The fields are 0 in every cycle but the one after a transfer, so the gate
  // opens for a transfer and for fields that are not yet 0. The second term
  // also clears them in the first cycle of a reset, from any power-up state,
  // without the reset on the enable.
  logic xfer_fields_set;
  logic xfer_enable;
  logic xfer_clk;

  assign xfer_fields_set = |{xfer_tag, xfer_addr, xfer_words, xfer_data, xfer_status};
  assign xfer_enable = transfer | xfer_fields_set;

  cpf_clock_gate u_xfer_gate (
    .clk       (clk),
    .enable    (xfer_enable),
    .scan_en   (scan_en),
    .gated_clk (xfer_clk)
  );

  always_ff @(posedge xfer_clk) begin
    if (reset) begin
      xfer_tag <= 7'd0;
      xfer_addr <= 8'd0;
      xfer_words <= 2'd0;
      xfer_data <= 64'd0;
      xfer_status <= 2'd0;
    end else begin
      xfer_tag <= transfer ? stage_tag[6:0] : 7'd0;
      xfer_addr <= deliver ? ram_read_data[7:0] : 8'd0;
      xfer_words <= deliver ? ram_read_data[9:8] : 2'd0;
      xfer_data <= deliver ? lookup_data : 64'd0;
      xfer_status <= deliver ? lookup_status : 2'd0;
    end
  end

  // Outstanding and timeout bits, gated in groups of eight tags. A lookup
  // clears its tag whether or not the tag was outstanding, because a tag that
  // is not outstanding never has its timeout bit set.
  //
  // A group's gate opens for the group of the registered check tag, whatever
  // the check finds, since the allocate decision comes too late for a gate.
  //
  // The timeout bit is set from the registered TIMEOUT record, a cycle after
  // the scan check, to keep the RAM-to-age path off the 128 bit updates. The
  // tag cannot be allocated or scanned again in that cycle, and a release in
  // that cycle wins.
  logic         timeout_mark;
  logic [127:0] allocate_select;
  logic [127:0] release_select;
  logic [127:0] timeout_select;

  assign timeout_mark = error_valid & (error_type == TIMEOUT);

  always_comb begin
    for (int tag = 0; tag < 128; tag++) begin
      allocate_select[tag] = allocate_valid & (allocate_tag == 7'(tag));
      release_select[tag] = lookup_clear & (stage_tag[6:0] == 7'(tag));
      timeout_select[tag] = timeout_mark & (error_tag[6:0] == 7'(tag));
    end
  end

  for (genvar group = 0; group < 16; group++) begin : tag_group
    logic       group_enable;
    logic       group_clk;
    logic [7:0] group_outstanding;
    logic [7:0] group_timed_out;

    assign group_enable = reset_registered
                        | (check_valid & (check_tag[6:3] == 4'(group)))
                        | (lookup_valid & (stage_tag[6:3] == 4'(group)))
                        | (timeout_mark & (error_tag[6:3] == 4'(group)));

    cpf_clock_gate u_gate (
      .clk       (clk),
      .enable    (group_enable),
      .scan_en   (scan_en),
      .gated_clk (group_clk)
    );

    always_ff @(posedge group_clk) begin
      for (int entry = 0; entry < 8; entry++) begin
        if (reset) begin
          group_outstanding[entry] <= 1'b0;
          group_timed_out[entry] <= 1'b0;
        end else if (allocate_select[group * 8 + entry]) begin
          group_outstanding[entry] <= 1'b1;
          group_timed_out[entry] <= 1'b0;
        end else if (release_select[group * 8 + entry]) begin
          group_outstanding[entry] <= 1'b0;
          group_timed_out[entry] <= 1'b0;
        end else if (timeout_select[group * 8 + entry]) begin
          group_timed_out[entry] <= 1'b1;
        end
      end
    end

    assign outstanding[group * 8 +: 8] = group_outstanding;
    assign timed_out[group * 8 +: 8] = group_timed_out;
  end

  // Error record. The type and tag are loaded in every cycle, to keep the
  // RAM word off their inputs, and error_valid marks the cycles that count.
  logic error_found;

  assign error_found = (lookup_valid & ~transfer) | (transfer & parity_error) | timeout_found;

  always_ff @(posedge clk) begin
    if (reset) begin
      error_valid <= 1'b0;
      error_type <= 4'd0;
      error_tag <= 10'd0;
    end else begin
      error_valid <= error_found;
      error_type <= scan_valid ? TIMEOUT : transfer ? PARITY : UNKNOWN_TAG;
      error_tag <= stage_tag;
    end
  end

  // A lookup and a scan check never share a cycle, because both follow a
  // read of the one RAM port, so the table finds at most one error a cycle.
  assign error_lost = 1'b0;

  // Gate checks. Each gated register must hold what its ungated next-state
  // function gives, so a gate shut in a cycle with a write fails at the next
  // edge. The first reset cycle is left out for the outstanding bits.
  logic         check_primed = 1'b0;
  logic         check_reset;
  logic         check_reset_registered;
  logic         check_pop;
  logic [65:0]  check_response;
  logic [82:0]  check_fields;
  logic [127:0] check_outstanding_bits;
  logic [127:0] check_timed_out_bits;

  always_ff @(posedge clk) begin
    check_primed <= 1'b1;
    check_reset <= reset;
    check_reset_registered <= reset_registered;
    check_pop <= response_pop;
    check_response <= response_flit[65:0];
    if (reset || !transfer) begin
      check_fields <= '0;
    end else begin
      check_fields <= {stage_tag[6:0], deliver ? {ram_read_data[7:0], ram_read_data[9:8], lookup_data, lookup_status} : 76'd0};
    end
    check_outstanding_bits <= (outstanding | allocate_select) & ~(release_select & ~allocate_select);
    check_timed_out_bits <= (timed_out | timeout_select) & ~allocate_select & ~release_select;
  end

  always_ff @(posedge clk) begin
    if (check_primed) begin
      assert (!check_pop || {lookup_data, lookup_status} == check_response)
        else $error("lookup data of %m missed a pop");
      assert ({xfer_tag, xfer_addr, xfer_words, xfer_data, xfer_status} == check_fields)
        else $error("transfer fields of %m missed a write");
      assert (check_reset || (outstanding == check_outstanding_bits && timed_out == check_timed_out_bits))
        else $error("outstanding or timeout bits of %m missed an update");
      assert (!(check_reset && check_reset_registered) || (outstanding == '0 && timed_out == '0))
        else $error("outstanding or timeout bits of %m not cleared by the reset");
    end
  end

endmodule
