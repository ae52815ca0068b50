// March C- BIST over the eight tag RAMs
//
// A start while the fabric is idle runs the six march elements on all eight
// RAMs in parallel, with solid backgrounds over the whole word. Each element
// walks the 128 addresses in 129 steps, and where it reads and writes, address
// a is read one step before it is written, so a read never meets a write of
// its own address. Each read word is compared with the background in the next
// cycle, and a mismatch fails that RAM. A start is decided two cycles after
// it is written, from the idle state of the cycle after the start, because the
// request ingresses hold arrivals back from one cycle after the BIST goes busy.
module cpf_bist (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         start,
  input  logic         idle,
  input  logic [7:0]   inject,
  output logic         read,
  output logic [6:0]   read_address,
  output logic         write,
  output logic [6:0]   write_address,
  output logic [511:0] write_data,
  input  logic [511:0] read_data,
  output logic         active,
  output logic         busy,
  output logic         done,
  output logic         refused,
  output logic [7:0]   pass
);

  logic       running;
  logic       pending;
  logic       settled;
  logic       march_busy;
  logic       idle_registered;
  logic [2:0] element;
  logic [7:0] step;
  logic [6:0] previous_address;
  logic       write_value;
  logic       read_value;
  logic       compare_valid;
  logic       compare_value;
  logic [7:0] fail;
  logic [7:0] mismatch;

  // march elements: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
  logic element_reads;
  logic element_writes;
  logic element_down;
  logic element_read_value;
  logic element_write_value;

  assign element_reads = element != 3'd0;
  assign element_writes = element != 3'd5;
  assign element_down = (element == 3'd3) | (element == 3'd4);
  assign element_read_value = (element == 3'd2) | (element == 3'd4);
  assign element_write_value = (element == 3'd1) | (element == 3'd3);
  assign previous_address = step[6:0] - 7'd1;

  // compare with the background
  always_comb begin
    for (int ram = 0; ram < 8; ram++) begin
      mismatch[ram] = read_data[ram * 64 +: 64] != {64{compare_value}};
    end
  end

  // The idle term gathers every buffer on the die, so it is registered here and
  // the start waits one cycle for it. Requests that arrive meanwhile are held.
  always_ff @(posedge clk) begin
    if (reset) begin
      idle_registered <= 1'b0;
    end else begin
      idle_registered <= idle;
    end
  end

  // sequencer, which holds while idle
  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= 1'b0;
      settled <= 1'b0;
      march_busy <= 1'b0;
      done <= 1'b0;
      refused <= 1'b0;
      running <= 1'b0;
      element <= 3'd0;
      step <= 8'd0;
      fail <= 8'd0;
      read <= 1'b0;
      read_address <= 7'd0;
      write <= 1'b0;
      write_address <= 7'd0;
      write_value <= 1'b0;
      read_value <= 1'b0;
      compare_valid <= 1'b0;
      compare_value <= 1'b0;
    end else if (start & ~march_busy & ~pending) begin
      pending <= 1'b1;
      settled <= 1'b0;
    end else if (pending & ~settled) begin
      settled <= 1'b1;
    end else if (pending) begin
      pending <= 1'b0;
      if (idle_registered) begin
        march_busy <= 1'b1;
        done <= 1'b0;
        refused <= 1'b0;
        running <= 1'b1;
        element <= 3'd0;
        step <= 8'd0;
        fail <= 8'd0;
      end else begin
        refused <= 1'b1;
      end
    end else if (march_busy) begin
      // address and element
      if (running) begin
        if (step == 8'd128) begin
          step <= 8'd0;
          if (element == 3'd5) begin
            running <= 1'b0;
          end else begin
            element <= element + 3'd1;
          end
        end else begin
          step <= step + 8'd1;
        end
      end

      // RAM operations, one cycle after their step
      read <= running & element_reads & ~step[7];
      read_address <= element_down ? ~step[6:0] : step[6:0];
      read_value <= element_read_value;
      write <= running & element_writes & (step != 8'd0);
      write_address <= element_down ? ~previous_address : previous_address;
      write_value <= element_write_value;

      // read data arrives one cycle after the read
      compare_valid <= read;
      compare_value <= read_value;
      fail <= fail | ({8{compare_valid}} & mismatch);

      // finish once the last read is compared
      if (~running & ~read & ~compare_valid) begin
        march_busy <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  // write words, bit 26 inverted for each RAM under injection
  always_comb begin
    for (int ram = 0; ram < 8; ram++) begin
      write_data[ram * 64 +: 64] = {64{write_value}} ^ ({63'd0, inject[ram]} << 26);
    end
  end

  // busy covers the pending start and the march; the tag RAM ports pass to
  // the BIST only during the march, so a request checked in the first
  // pending cycle still writes its word, and lookups go on while a start is
  // decided.
  assign busy = march_busy | pending;
  assign active = march_busy;
  assign pass = {8{done}} & ~fail;

endmodule
