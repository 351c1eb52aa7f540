// Cuts the row stream into codewords and repacks every codeword into buffer rows of its own.
module srx_rs_segment #(
  parameter int SYMBOLS_PER_CYCLE = 8,
  parameter int ENTRIES = 8
) (
  input  logic                           clk,
  input  logic                           rst_n,

  input  logic                           row_valid,
  output logic                           row_ready,
  input  logic [1:0]                     row_kind,
  input  logic [SYMBOLS_PER_CYCLE*8-1:0] row_data,
  input  logic [SYMBOLS_PER_CYCLE-1:0]   row_slot_valid,
  input  logic                           row_mismatch,
  input  logic                           flush,
  input  logic                           hold,
  input  logic [8:0]                     cw_length,

  input  logic [6:0]                     release_pointer,  // buffer rows given back by the reader
  input  logic                           entry_release,

  output logic                           event_valid,
  output logic [1:0]                     event_kind,
  output logic [SYMBOLS_PER_CYCLE*8-1:0] event_data,
  output logic [3:0]                     event_count,
  output logic                           event_first,
  output logic                           event_last,
  output logic                           event_packet_last,
  output logic [8:0]                     event_length,

  output logic                           buffer_write,
  output logic [5:0]                     buffer_address,
  output logic [SYMBOLS_PER_CYCLE*8-1:0] buffer_data
);

  import srx_pkg::*;

  localparam int P = SYMBOLS_PER_CYCLE;

  localparam logic [1:0] EVENT_ROW = 2'd0;
  localparam logic [1:0] EVENT_END = 2'd1;
  localparam logic [1:0] EVENT_ABORT = 2'd2;

  // INPUT QUEUE
  // Two slots read in turn, so that a pop moves no data and row_ready depends on the queue state alone.
  // row_ready is registered from the next slot state because it enables the transport registers of the
  // crossbar, several hundred flops.
  logic [1:0]          slot_valid;
  logic [1:0][1:0]     slot_kind;
  logic [1:0][P*8-1:0] slot_data;
  logic [1:0][3:0]     slot_count;
  logic [1:0]          slot_mismatch;
  logic [1:0]          slot_flush;     // apply a flush once this row is done
  logic                read_index;
  logic                write_index;
  logic                flush_now;

  logic                head_valid;
  logic [1:0]          head_kind;
  logic [P*8-1:0]      head_data;
  logic                head_mismatch;
  logic                head_flush;

  assign head_valid = slot_valid[read_index];
  assign head_kind = slot_kind[read_index];
  assign head_data = slot_data[read_index];
  assign head_mismatch = slot_mismatch[read_index];
  assign head_flush = slot_flush[read_index];

  logic [3:0]          offered_count;
  logic                push;
  logic                pop;

  always_comb begin
    offered_count = 4'd0;
    for (int s = 0; s < P; s++) begin
      if (row_slot_valid[s])
        offered_count = 4'(s + 1);
    end
  end

  assign push = row_valid && row_ready && !hold;

  // SEGMENTER STATE
  logic                in_packet;
  logic [8:0]          length;           // n latched at the start row
  logic                length_small;     // n = 8
  logic [8:0]          remaining;        // symbols still to come in this codeword
  logic                remaining_small;  // at most one row still to come
  logic                codeword_open;
  logic [2:0]          fill;             // symbols waiting in the row under assembly
  logic [3:0]          room;             // P - fill
  logic [2:0]          offset;           // symbols of the head row already taken
  logic [3:0]          left;             // symbols of the head row still to take
  logic                row_first;
  logic [P*8-1:0]      assembly;
  logic [6:0]          write_pointer;
  logic [6:0]          codeword_start;
  logic                space_ok;
  logic                credit_ok;
  logic [$clog2(ENTRIES+1)-1:0] in_flight;

  // TAKE AND CLOSE
  // Three cases: the codeword ends inside the row under assembly, the row fills first, or neither.
  logic                close_possible;
  logic                close_fits;
  logic                left_fills;
  logic                closes;
  logic                fills_first;
  logic                full_row;
  logic [3:0]          take;
  logic                take_all;
  logic [8:0]          remaining_after_room;
  logic [8:0]          remaining_after_left;
  logic [2:0]          rotation;
  logic [P*8-1:0]      rotated;
  logic [P*8-1:0]      merged;

  always_comb begin
    close_possible = remaining_small && remaining[3:0] <= left;
    close_fits = remaining[3:0] <= room;
    left_fills = left >= room;
    closes = close_possible && close_fits;
    fills_first = close_possible && !close_fits;
    full_row = fills_first || (!close_possible && left_fills);
    take_all = closes ? remaining[3:0] == left : !fills_first;
    if (closes)
      take = remaining[3:0];
    else if (fills_first)
      take = room;
    else
      take = left;
    remaining_after_room = remaining - 9'(room);
    remaining_after_left = remaining - 9'(left);
  end

  always_comb begin
    rotation = offset - fill;
    for (int t = 0; t < P; t++) begin
      rotated[t*8 +: 8] = head_data[((t + int'(rotation)) % P)*8 +: 8];
      merged[t*8 +: 8] = (t < int'(fill)) ? assembly[t*8 +: 8] : rotated[t*8 +: 8];
    end
  end

  // STEP DECISION
  logic                data_step;
  logic                start_step;
  logic                end_step;
  logic                flush_step;
  logic                abort;
  logic                emit;
  logic [1:0]          emit_kind;
  logic [3:0]          emit_count;
  logic                emit_last;
  logic                emit_packet_last;
  logic [8:0]          emit_length;
  logic                can_step;

  always_comb begin
    can_step = space_ok && credit_ok;
    flush_step = flush_now && can_step;
    data_step = 1'b0;
    start_step = 1'b0;
    end_step = 1'b0;
    pop = 1'b0;
    abort = 1'b0;
    emit = 1'b0;
    emit_kind = EVENT_ROW;
    emit_count = 4'd0;
    emit_last = 1'b0;
    emit_packet_last = 1'b0;
    emit_length = length;

    if (flush_now) begin
      abort = flush_step && in_packet;
    end else if (head_valid && can_step) begin
      case (head_kind)
        ROW_DATA: begin
          if (!in_packet || left == 4'd0) begin
            pop = 1'b1;
          end else begin
            data_step = 1'b1;
            pop = take_all;
            emit = full_row || closes;
            emit_count = closes ? 4'(fill) + remaining[3:0] : 4'd8;
            emit_last = closes;
          end
        end
        ROW_START: begin
          pop = 1'b1;
          start_step = !head_mismatch;
          abort = in_packet;
        end
        ROW_END: begin
          pop = 1'b1;
          if (in_packet && head_mismatch) begin
            abort = 1'b1;
          end else if (in_packet) begin
            end_step = 1'b1;
            emit = 1'b1;
            if (codeword_open) begin
              emit_count = 4'(fill);
              emit_last = 1'b1;
              emit_packet_last = 1'b1;
              emit_length = length - remaining;
            end else begin
              emit_kind = EVENT_END;
            end
          end
        end
        default: begin
          pop = 1'b1;
        end
      endcase
    end

    if (abort) begin
      emit = 1'b1;
      emit_kind = EVENT_ABORT;
      emit_count = 4'd0;
      emit_last = 1'b0;
    end
  end

  // LOCAL RESET
  // A registered copy of rst_n drives this unit's resets, so the synchronizer has few loads.
  logic unit_rst_n;

  always_ff @(posedge clk) begin
    unit_rst_n <= rst_n;
  end

  // QUEUE UPDATE
  // A flush applies after the rows already taken and before the row taken with it.
  logic others_remain;

  assign others_remain = pop ? slot_valid[!read_index] : head_valid;

  logic [1:0] slot_valid_next;

  always_comb begin
    slot_valid_next = slot_valid;
    if (pop)
      slot_valid_next[read_index] = 1'b0;
    if (push)
      slot_valid_next[write_index] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      slot_valid <= 2'b00;
      row_ready <= 1'b1;
      slot_flush <= 2'b00;
      read_index <= 1'b0;
      write_index <= 1'b0;
      left <= 4'd0;
      flush_now <= 1'b0;
    end else begin
      slot_valid <= slot_valid_next;
      row_ready <= !slot_valid_next[write_index ^ push];

      if (pop)
        read_index <= !read_index;

      if (push) begin
        slot_kind[write_index] <= row_kind;
        slot_data[write_index] <= row_data;
        slot_count[write_index] <= offered_count;
        slot_mismatch[write_index] <= row_mismatch;
        slot_flush[write_index] <= 1'b0;
        write_index <= !write_index;
      end

      if (pop && slot_valid[!read_index])
        left <= slot_count[!read_index];
      else if (pop || !head_valid)
        left <= offered_count;
      else if (data_step)
        left <= left - take;

      if (flush && others_remain)
        slot_flush[!write_index] <= 1'b1;

      if (flush_now)
        flush_now <= !flush_step;
      else if (flush && !others_remain)
        flush_now <= 1'b1;
      else if (pop && head_flush)
        flush_now <= 1'b1;
    end
  end

  // SEGMENTER UPDATE
  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      in_packet <= 1'b0;
      length <= 9'd256;
      length_small <= 1'b0;
      remaining <= 9'd256;
      remaining_small <= 1'b0;
      codeword_open <= 1'b0;
      fill <= 3'd0;
      room <= 4'd8;
      offset <= 3'd0;
      row_first <= 1'b1;
      write_pointer <= 7'd0;
      codeword_start <= 7'd0;
    end else begin
      if (pop) begin
        offset <= 3'd0;
      end else if (data_step) begin
        offset <= offset + take[2:0];
      end

      if (abort) begin
        write_pointer <= codeword_start;
        in_packet <= 1'b0;
      end

      if (flush_step) begin
        in_packet <= 1'b0;
      end

      if (start_step) begin
        in_packet <= 1'b1;
        length <= cw_length;
        length_small <= cw_length <= 9'd8;
        remaining <= cw_length;
        remaining_small <= cw_length <= 9'd8;
        codeword_open <= 1'b0;
        fill <= 3'd0;
        room <= 4'd8;
        row_first <= 1'b1;
      end

      if (data_step) begin
        assembly <= full_row ? rotated : merged;
        if (closes) begin
          fill <= 3'd0;
          room <= 4'd8;
          remaining <= length;
          remaining_small <= length_small;
          codeword_open <= 1'b0;
          row_first <= 1'b1;
          write_pointer <= write_pointer + 7'd1;
          codeword_start <= write_pointer + 7'd1;
        end else if (fills_first) begin
          fill <= 3'd0;
          room <= 4'd8;
          remaining <= remaining_after_room;
          remaining_small <= remaining_after_room <= 9'd8;
          codeword_open <= 1'b1;
          row_first <= 1'b0;
          write_pointer <= write_pointer + 7'd1;
        end else if (full_row) begin
          fill <= 3'(left - room);
          room <= 4'd8 - (left - room);
          remaining <= remaining_after_left;
          remaining_small <= remaining_after_left <= 9'd8;
          codeword_open <= 1'b1;
          row_first <= 1'b0;
          write_pointer <= write_pointer + 7'd1;
        end else begin
          fill <= fill + left[2:0];
          room <= room - left;
          remaining <= remaining_after_left;
          remaining_small <= remaining_after_left <= 9'd8;
          codeword_open <= 1'b1;
        end
      end

      if (end_step) begin
        in_packet <= 1'b0;
        fill <= 3'd0;
        room <= 4'd8;
        write_pointer <= write_pointer + 7'(fill != 3'd0);
        codeword_start <= write_pointer + 7'(fill != 3'd0);
      end
    end
  end

  // SPACE AND CREDITS
  // Both flags lag by a cycle and entries are counted from the event register, one cycle later still,
  // so the flags hold back enough rows and entries for the steps already under way.
  logic creates_entry;

  assign creates_entry = event_valid && (event_kind != EVENT_ROW || event_last);

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      in_flight <= '0;
      space_ok <= 1'b0;
      credit_ok <= 1'b0;
    end else begin
      in_flight <= in_flight + ($bits(in_flight))'(creates_entry) - ($bits(in_flight))'(entry_release);
      space_ok <= 7'(write_pointer - release_pointer) < 7'd63;
      credit_ok <= int'(in_flight) < ENTRIES - 2;
    end
  end

  // EVENT REGISTER
  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      event_valid <= 1'b0;
      buffer_write <= 1'b0;
    end else begin
      event_valid <= emit;
      buffer_write <= emit && emit_kind == EVENT_ROW && emit_count != 4'd0;
    end
  end

  // Loaded every cycle and qualified by event_valid, which keeps the step decision off a wide enable.
  always_ff @(posedge clk) begin
    event_kind <= emit_kind;
    event_data <= merged;
    event_count <= emit_count;
    event_first <= row_first;
    event_last <= emit_last;
    event_packet_last <= emit_packet_last;
    event_length <= emit_length;
    buffer_address <= write_pointer[5:0];
  end

  assign buffer_data = event_data;

endmodule
