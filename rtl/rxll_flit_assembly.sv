// Flit assembly and bifurcation

module rxll_flit_assembly #(
  parameter int STAMP_BITS = 5
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         x20,
  input  logic         link_started,

  // elastic buffer of half A
  output logic         rd_a_flush,
  output logic         rd_a_en,
  input  logic         rd_a_visible,
  input  logic [159:0] rd_a_data,
  input  logic         rd_a_sof,
  input  logic         rd_a_first,
  input  logic [STAMP_BITS-1:0] rd_a_stamp,
  input  logic         rd_a_deep,
  input  logic         rd_a_near_deep,

  // elastic buffer of half B
  output logic         rd_b_flush,
  output logic         rd_b_en,
  input  logic         rd_b_visible,
  input  logic [159:0] rd_b_data,
  input  logic         rd_b_sof,
  input  logic         rd_b_first,
  input  logic [STAMP_BITS-1:0] rd_b_stamp,
  input  logic         rd_b_deep,
  input  logic         rd_b_near_deep,

  input  logic [1:0]   half_in_reset,

  // stage A
  output logic         asm_valid,
  output logic         asm_port,
  output logic [639:0] asm_flit,
  input  logic         s_clean,
  input  logic         s_correctable,
  input  logic         c_intact,
  input  logic [31:0]  l_check_field,

  output logic         s_kill,

  // status
  output logic [1:0]   port_running,
  output logic [1:0]   port_receiving,
  output logic         err_align
);

  logic [1:0]            visible;
  logic [1:0]            sof;
  logic [1:0]            first;
  logic [1:0]            deep;
  logic [1:0]            held_out;
  logic [1:0][159:0]     data;
  logic [1:0]            phase;
  logic [1:0][1:0]       port_phase;
  logic [1:0]            hunting;
  logic [1:0]            hunting_next;
  logic [1:0][1:0]       beat;
  logic [1:0][1:0]       beat_next;
  logic [1:0][1:0]       wait_count;
  logic [1:0]            alone;
  logic [1:0]            seen_reset;
  logic [1:0]            restarted;
  logic [1:0]            flush;
  logic [1:0]            discard;
  logic [7:0]            load;
  logic [1:0]            done;
  logic                  misaligned;
  logic [STAMP_BITS-1:0] offset;
  logic                  offset_known;
  logic                  learn;
  logic                  confirm;
  logic                  rejected;
  logic                  check_start;
  logic                  need_check;
  logic                  must_check;
  logic                  checking;
  logic                  verdict_wait;
  logic                  verdict_due;
  logic                  late_wait;
  logic                  late_due;
  logic                  go_late;
  logic                  late_held;
  logic                  late_passed;
  logic                  late_reject;
  logic                  near_deep;
  logic                  trial;
  logic                  trial_drop;
  logic                  trial_check;
  logic                  reference_valid;
  logic [31:0]           reference_crc;
  logic                  new_content;
  logic [31:0]           check_field;
  logic [31:0]           reference_next;
  logic                  reference_load;
  logic [1:0]            waiter;
  logic                  waited_long;
  logic [1:0]            check_waiter;
  logic [1:0]            repair;
  logic                  repair_start;
  logic                  repair_load;
  logic [1:0]            load_half;
  logic [STAMP_BITS-1:0] check_stamp [2];
  logic                  matched;
  logic                  missed;
  logic [2:0]            misses;
  logic [1:0]            match_run;
  logic [1:0]            wait_limit;
  logic [STAMP_BITS-1:0] lag;
  logic                  same_null;
  logic [1:0]            older;
  logic [639:0]          flit_a;
  logic [639:0]          flit_b;

  assign visible = {rd_b_visible, rd_a_visible};
  assign sof = {rd_b_sof, rd_a_sof};
  assign first = {rd_b_first, rd_a_first};
  assign deep = {rd_b_deep, rd_a_deep};
  assign data = {rd_b_data, rd_a_data};

  // Run the phase counter
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      phase <= 2'd0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  // Port B runs two cycles behind port A
  assign port_phase[0] = phase;
  assign port_phase[1] = phase + 2'd2;

  // Compare the two heads' stamps against the offset of the last pairing
  // Two first marks belong to one null only when their stamps differ by the halves' offset, so
  // a lag between the halves cannot pass for an alignment at any null spacing.
  assign lag = rd_a_stamp - rd_b_stamp - offset;
  assign same_null = lag == '0;
  assign older = lag[STAMP_BITS-1] ? 2'b01 : 2'b10;

  // Count the cycles that a first mark waits for its partner in x20
  assign alone[0] = visible[0] && first[0] && !(visible[1] && first[1]);
  assign alone[1] = visible[1] && first[1] && !(visible[0] && first[0]);

  always_ff @(posedge core_clk) begin
    for (int h = 0; h < 2; h++) begin
      if (!core_rst_n || !alone[h] || !(hunting[0] || beat[0] == 2'd0)) begin
        wait_count[h] <= 2'd0;
      end else if (wait_count[h] != 2'd3) begin
        wait_count[h] <= wait_count[h] + 2'd1;
      end
    end
  end

  // End the wait of a lone first mark after four cycles, or before its half overruns
  // Until the offset is known the wait ends a cycle sooner. A skew of up to two beats then still
  // pairs, and the mark of an adjacent null, four beats away, cannot pair at a skew of a beat or less.
  assign wait_limit = offset_known && !trial ? 2'd3 : 2'd2;
  assign held_out[0] = alone[0] && (wait_count[0] == wait_limit || deep[0]);
  assign held_out[1] = alone[1] && (wait_count[1] == wait_limit || deep[1]);

  // Note which first mark reached its head first, and whether it waited two cycles
  // A beat becomes visible less than a cycle early or late against its write time, so marks that
  // reach their heads within a cycle of each other were written under two beats apart and belong
  // to one null. Marks of adjacent nulls are written at least two beats apart.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n || flush != 2'b00) begin
      waiter <= 2'b00;
      waited_long <= 1'b0;
    end else if (alone != 2'b00) begin
      waiter <= alone;
      waited_long <= wait_count[0] != 2'd0 || wait_count[1] != 2'd0;
    end else if (!(visible == 2'b11 && first == 2'b11)) begin
      waiter <= 2'b00;
      waited_long <= 1'b0;
    end
  end

  assign need_check = waited_long || must_check;

  // Judge a held flit on its S0 syndromes, or on the corrected CRC when the FEC finds errors
  // A flit with a correctable line error is held two cycles more, until stage C has its CRC
  // residue, because correctability alone would pass one flit in about 860 read from two nulls.
  // A half one beat short of EB_DEPTH - 4 makes the read side pass the flit on and read on in the
  // next cycle, and a flit that then fails is taken out of the pipeline.
  assign go_late = verdict_due && !s_clean && s_correctable;
  assign near_deep = (visible & {rd_b_near_deep, rd_a_near_deep}) != 2'b00;
  assign late_reject = late_due && late_passed && !c_intact;
  assign s_kill = late_reject;

  // Compare the CRC field of a held flit with the last one that passed on trial
  // Flits read from the marks of two nulls pass only while the flits after adjacent nulls are
  // equal, so a passing flit that differs from the last one ends the trial.
  assign check_field = late_due ? l_check_field : flit_a[8*70 +: 32];
  assign new_content = reference_valid && check_field != reference_crc;

  // Check every paired mark while the offset is on trial, or learned from a flit still in judgement
  assign trial_check = trial && (offset_known || late_wait || late_due);

  // Schedule the reads
  always_comb begin
    flush = 2'b00;
    discard = 2'b00;
    load = '0;
    done = 2'b00;
    misaligned = 1'b0;
    learn = 1'b0;
    confirm = 1'b0;
    rejected = 1'b0;
    check_start = 1'b0;
    repair_start = 1'b0;
    repair_load = 1'b0;
    load_half = 2'b11;
    matched = 1'b0;
    missed = 1'b0;
    hunting_next = hunting;
    beat_next = beat;

    if (x20) begin
      hunting_next[1] = 1'b1;
      if (half_in_reset != 2'b00 || !port_running[0]) begin
        flush = 2'b11;
        hunting_next[0] = 1'b1;
      end else if (verdict_wait) begin
        // Hold the flit while the FEC forms its syndromes
      end else if (verdict_due || (late_held && (late_wait || late_due))) begin
        // Pass a checked flit on, or read the next flit of the half whose mark waited
        if (late_held && late_wait) begin
          if (near_deep) begin
            done[0] = 1'b1;
            hunting_next[0] = 1'b0;
          end
        end else if (go_late) begin
          if (near_deep) begin
            done[0] = 1'b1;
            hunting_next[0] = 1'b0;
          end
        end else if (late_due ? c_intact : s_clean) begin
          done[0] = 1'b1;
          confirm = 1'b1;
          hunting_next[0] = 1'b0;
        end else begin
          rejected = 1'b1;
          repair_start = repair == 2'b00;
          hunting_next[0] = 1'b1;
        end
      end else if (repair != 2'b00) begin
        // Replace the waiting half's part of the flit with its next flit, keeping the other part
        // The mark that waited then came from a null that the other half missed, and its next
        // mark belongs to the null whose flit the other half already gave.
        load_half = repair;
        if ((visible & ~repair & deep) != 2'b00) begin
          flush = 2'b11;
        end else if (beat[0] == 2'd0 && (visible & repair) != 2'b00) begin
          if ((first & repair) != 2'b00) begin
            load[0] = 1'b1;
            repair_load = 1'b1;
            beat_next[0] = 2'd1;
          end else begin
            discard = repair;
          end
        end else if ((visible & repair) != 2'b00) begin
          if ((sof & repair) == 2'b00) begin
            load[1] = 1'b1;
            beat_next[0] = 2'd0;
          end else begin
            flush = 2'b11;
          end
        end
      end else if (hunting[0]) begin
        if (visible == 2'b11 && first == 2'b11 && (!offset_known || same_null)) begin
          load[0] = 1'b1;
          learn = !offset_known;
          check_start = !offset_known ? need_check : trial_check;
          matched = 1'b1;
          hunting_next[0] = 1'b0;
          beat_next[0] = 2'd1;
        end else if (visible == 2'b11 && first == 2'b11) begin
          // Drop the older mark, whose partner the other half never wrote
          discard = older;
          missed = 1'b1;
        end else if (held_out != 2'b00) begin
          // Flush both halves when a lone first mark can wait no longer.
          // Dropping the lone mark alone would leave the halves' read positions
          // apart, and a lag of four reads then times out at every null.
          flush = 2'b11;
          missed = 1'b1;
        end else begin
          for (int h = 0; h < 2; h++) begin
            discard[h] = visible[h] && !first[h];
          end
        end
      end else if (visible == 2'b11) begin
        if (beat[0] == 2'd0) begin
          if (first[0] != first[1]) begin
            // Keep the head that holds first, the pairing point of this null,
            // unless its half is too full to wait
            if ((first & deep) != 2'b00) begin
              flush = 2'b11;
            end else begin
              discard = ~first;
            end
            misaligned = 1'b1;
            hunting_next[0] = 1'b1;
          end else if (first == 2'b11 && offset_known && !same_null) begin
            if ((~older & deep) != 2'b00) begin
              flush = 2'b11;
            end else begin
              discard = older;
            end
            missed = 1'b1;
            misaligned = 1'b1;
            hunting_next[0] = 1'b1;
          end else if (sof == 2'b11) begin
            matched = first == 2'b11;
            check_start = first == 2'b11 && trial_check;
            load[0] = 1'b1;
            beat_next[0] = 2'd1;
          end else begin
            hunting_next[0] = 1'b1;
          end
        end else begin
          if (sof == 2'b00) begin
            load[1] = 1'b1;
            beat_next[0] = 2'd0;
            done[0] = !checking;
          end else begin
            hunting_next[0] = 1'b1;
          end
        end
      end else if (held_out != 2'b00 || (visible & deep) != 2'b00) begin
        // Give up on a flit whose other half stays away, before the waiting half overruns
        flush = 2'b11;
        missed = 1'b1;
        misaligned = 1'b1;
        hunting_next[0] = 1'b1;
      end

      // Take the corrected CRC's verdict on a flit already passed on
      // A failing flit came from two nulls or from an error the FEC cannot mend. The read side
      // has moved on from its parts, so both halves are flushed and every later pair is checked.
      if (late_reject) begin
        flush = 2'b11;
        done = 2'b00;
        rejected = 1'b1;
        hunting_next[0] = 1'b1;
        beat_next[0] = 2'd0;
      end else if (late_due && late_passed && !hunting[0]) begin
        confirm = 1'b1;
      end
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (half_in_reset[p] || !port_running[p]) begin
          flush[p] = 1'b1;
          hunting_next[p] = 1'b1;
        end else if (hunting[p]) begin
          if (visible[p] && !first[p]) begin
            discard[p] = 1'b1;
          end else if (visible[p] && port_phase[p] == 2'd0) begin
            load[4*p] = 1'b1;
            hunting_next[p] = 1'b0;
            beat_next[p] = 2'd1;
          end
        end else if (visible[p] && port_phase[p] == beat[p]) begin
          if (sof[p] == (beat[p] == 2'd0)) begin
            load[4*p+int'(beat[p])] = 1'b1;
            beat_next[p] = beat[p] + 2'd1;
            done[p] = beat[p] == 2'd3;
          end else begin
            hunting_next[p] = 1'b1;
          end
        end
      end
    end
  end

  // Drive the elastic buffers
  assign rd_a_flush = flush[0];
  assign rd_b_flush = flush[1];
  assign rd_a_en = discard[0] || (load[3:0] != 4'd0 && load_half[0]);
  assign rd_b_en = discard[1] || (x20 ? load[3:0] != 4'd0 && load_half[1] : load[7:4] != 4'd0);

  // Update the port state
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      hunting <= 2'b11;
      beat <= '0;
      asm_valid <= 1'b0;
      asm_port <= 1'b0;
      err_align <= 1'b0;
    end else begin
      hunting <= hunting_next;
      beat <= beat_next;
      asm_valid <= done != 2'b00;
      asm_port <= done[1];
      err_align <= misaligned;
    end
  end

  // Check the flit of a pair whose marks may come from two nulls
  // The flit is read as usual but held back, and it is passed on only if it holds a valid or
  // correctable codeword whose corrected CRC matches. After a rejection the half whose mark waited at the pairing reads its next
  // flit over its part of the flit register, and the result is checked once more. A repaired
  // pairing that fails later goes back to the hunt.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n || !x20) begin
      checking <= 1'b0;
      verdict_wait <= 1'b0;
      verdict_due <= 1'b0;
      late_wait <= 1'b0;
      late_due <= 1'b0;
      late_held <= 1'b0;
      late_passed <= 1'b0;
      check_waiter <= 2'b00;
      check_stamp[0] <= '0;
      check_stamp[1] <= '0;
      repair <= 2'b00;
    end else begin
      checking <= check_start || (repair != 2'b00 && load[0]) ||
                  (checking && !load[1] && flush == 2'b00 && (repair != 2'b00 || !hunting_next[0]));
      verdict_wait <= checking && load[1] && flush == 2'b00;
      verdict_due <= verdict_wait && flush == 2'b00;
      late_wait <= go_late;
      late_due <= late_wait;
      late_held <= (go_late || (late_wait && late_held)) && !near_deep && flush == 2'b00;
      late_passed <= ((go_late || (late_wait && late_held)) && near_deep && flush == 2'b00) ||
                     (late_wait && late_passed);
      if (check_start) begin
        check_stamp[0] <= rd_a_stamp;
        check_stamp[1] <= rd_b_stamp;
      end
      if (check_start && learn) begin
        check_waiter <= waiter;
      end else if (repair_start) begin
        check_waiter <= 2'b00;
      end
      if (repair_start) begin
        repair <= check_waiter;
      end else if (verdict_due || flush != 2'b00 || half_in_reset != 2'b00 || !port_running[0]) begin
        repair <= 2'b00;
      end
    end
  end

  // Check every pairing after a rejection, or once the offset is to be learned again
  // Either can leave a backlog behind a head, so its wait no longer shows when it was written.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n || !x20 || half_in_reset != 2'b00 || !port_running[0] || confirm ||
        (learn && !check_start)) begin
      must_check <= 1'b0;
    end else if (rejected || trial_drop || (missed && misses == 3'd7)) begin
      must_check <= 1'b1;
    end
  end

  // Drop an offset on trial at the first mark that it fails to pair
  assign trial_drop = trial_check && (misaligned || missed);

  // Learn the halves' stamp offset at the first pairing after a reset
  // A checked pairing takes its offset at the start and holds it only while its flits pass.
  // Eight first marks dropped, with no four matching nulls in a row between them, show an
  // offset that no longer holds, so it is learned again.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n || !x20 || half_in_reset != 2'b00 || !port_running[0] || (missed && misses == 3'd7) ||
        trial_drop) begin
      offset_known <= 1'b0;
      offset <= '0;
      misses <= 3'd0;
      match_run <= 2'd0;
    end else if (confirm) begin
      offset_known <= 1'b1;
    end else if (rejected) begin
      offset_known <= 1'b0;
    end else if (repair_load) begin
      offset <= repair[0] ? rd_a_stamp - check_stamp[1] : check_stamp[0] - rd_b_stamp;
    end else if (learn) begin
      offset_known <= !check_start;
      offset <= rd_a_stamp - rd_b_stamp;
      misses <= 3'd0;
      match_run <= 2'd0;
    end else if (missed) begin
      misses <= misses + 3'd1;
      match_run <= 2'd0;
    end else if (matched) begin
      if (match_run == 2'd3) begin
        misses <= 3'd0;
      end else begin
        match_run <= match_run + 2'd1;
      end
    end
  end

  // Keep a checked pairing's offset on trial until a passing flit differs from the one before
  // A null after every flit puts the marks of adjacent nulls as far apart as those of one null,
  // and copies of one flit then pass on either pairing. Every paired mark is checked meanwhile.
  // A flit that the FEC corrects is compared on its corrected CRC field, so that a line error
  // there cannot make a copy look new.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n || !x20 || half_in_reset != 2'b00 || !port_running[0] || trial_drop ||
        (learn && !check_start)) begin
      trial <= 1'b0;
      reference_valid <= 1'b0;
    end else if (learn) begin
      trial <= 1'b1;
      reference_valid <= 1'b0;
    end else if (confirm) begin
      trial <= !new_content;
      reference_valid <= 1'b1;
    end else if (rejected) begin
      reference_valid <= 1'b0;
    end
  end

  // Load the reference a cycle after the verdict, to keep the verdict off its enables
  always_ff @(posedge core_clk) begin
    reference_next <= check_field;
    reference_load <= confirm;
    if (reference_load) begin
      reference_crc <= reference_next;
    end
  end

  // Restart each port after a core reset
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      seen_reset <= 2'b00;
      restarted <= 2'b00;
      port_running <= 2'b00;
    end else begin
      seen_reset <= seen_reset | half_in_reset;
      restarted <= restarted | (seen_reset & ~half_in_reset);
      port_running[0] <= link_started && restarted[0] && (restarted[1] || !x20);
      port_running[1] <= link_started && restarted[1] && !x20;
    end
  end

  assign port_receiving = port_running & ~hunting;

  // Load the flit registers straight from the buffers
  for (genvar j = 0; j < 80; j++) begin : flit_byte
    localparam int X20_LANE = j / 4;
    localparam int X20_HALF = X20_LANE / 10;
    localparam int X20_BIT = 16 * (X20_LANE % 10) + 8 * (j % 2);
    localparam int X20_BEAT = (j % 4) / 2;
    localparam int X10_BIT = 16 * (j / 8) + 8 * (j % 2);
    localparam int X10_BEAT = (j % 8) / 2;

    always_ff @(posedge core_clk) begin
      if (x20 ? load[X20_BEAT] && load_half[X20_HALF] : load[X10_BEAT]) begin
        flit_a[8*j +: 8] <= x20 ? data[X20_HALF][X20_BIT +: 8] : data[0][X10_BIT +: 8];
      end
      if (load[4+X10_BEAT]) begin
        flit_b[8*j +: 8] <= data[1][X10_BIT +: 8];
      end
    end
  end

  assign asm_flit = asm_port ? flit_b : flit_a;

endmodule
