// Lane-sync search, hold and common read of the active lane buffers.
module srx_deskew #(
  parameter int LANES = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [LANES-1:0] active,
  input  logic [LANES-1:0] ready,          // lane ready and not held in reset
  input  logic [1:0]       lane_code,
  input  logic             restart,        // remap applied or lane reset
  input  logic [LANES-1:0] nonempty,
  input  logic [LANES-1:0] available,
  input  logic [LANES-1:0] level_high,
  input  logic [LANES-1:0] read_sync,      // sync flag of each read data register
  input  logic             read_allowed,
  input  logic             sync_error,
  input  logic [LANES-1:0] sync_lanes,
  output logic [LANES-1:0] read_enable,
  output logic [LANES-1:0] commit,
  output logic [LANES-1:0] rewind,
  output logic             common_read,
  output logic             pipeline_clear,
  output logic             realign,        // deskew error or read timeout
  output logic             running,
  output logic [LANES-1:0] holding,
  output logic [LANES-1:0] word_taken,
  output logic [LANES-1:0] noword,
  output logic [LANES-1:0] deskew_lanes
);

  logic [LANES-1:0] draining;
  logic [LANES-1:0] search_read;
  logic [LANES-1:0] search_wait;
  logic [LANES-1:0] search_result;
  logic [LANES-1:0] common_wait;
  logic [LANES-1:0] common_result;
  logic [LANES-1:0] searching;
  logic [LANES-1:0] found;
  logic [LANES-1:0] release_copy;   // candidates that let go of a copy of the failed read's sync word
  logic [LANES-1:0] candidate;      // active lanes without the sync word of the failed read
  logic [LANES-1:0] reference;      // active lanes with the sync word of the failed read
  logic [LANES-1:0] passing;        // lanes that pass over the next sync word that they read
  logic [LANES-1:0] overtaken;      // the reference lane has read more plain words than the lane
  logic [LANES-1:0][4:0] plain_words;       // words read without a sync word since the deskew error
  logic [4:0]       reference_words;        // those of the lowest-numbered reference lane
  logic [LANES-1:0] sync_seen;
  logic             first_search;   // search since the last active lane became ready
  logic [LANES-1:0] read_request;
  logic [LANES-1:0] search_request;
  logic [LANES-1:0] blame;
  logic             all_found;
  logic             aligned;
  logic             common_go;
  logic             timeout;
  logic             waiting_ready;
  logic [3:0]       sync_count;
  logic [4:0]       sync_twice;
  logic [4:0]       lane_total;

  // SEARCH AND HOLD
  assign pipeline_clear = restart | sync_error | (timeout & running);
  assign realign = sync_error | (timeout & running);
  assign searching = active & ~draining & ~holding & {LANES{~running}};
  assign sync_seen = search_result & read_sync & searching;
  assign found = sync_seen & ~passing;
  assign all_found = &(holding | ~active) & ~|release_copy;
  assign aligned = running | all_found;
  assign waiting_ready = |(active & ~ready);

  // READ TIMEOUT
  // A common read that waits on an empty lane while another active lane fills up is given up like a hold,
  // because the full buffers would otherwise stop every write pointer and with it every no-word event.
  assign timeout = running ? |(active & level_high) & |(active & ~nonempty)
                           : ~all_found & ~waiting_ready & |(active & holding & level_high);

  // LOCAL RESET
  // A registered copy of rst_n drives this unit's resets, so the synchronizer has few loads.
  logic unit_rst_n;

  always_ff @(posedge clk) begin
    unit_rst_n <= rst_n;
  end

  // COMMON READ
  // The enable of every lane is its own register beside the buffer, fed by one AND of the lanes.
  assign common_go = aligned & &(nonempty | ~active) & read_allowed & ~pipeline_clear;
  assign search_request = searching & available & ~found & {LANES{~pipeline_clear & ~timeout & ~waiting_ready}};
  assign read_request = aligned ? active & {LANES{common_go}} : search_request;

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      read_enable <= '0;
      common_read <= 1'b0;
    end else begin
      read_enable <= read_request;
      common_read <= common_go;
    end
  end

  // POINTER CONTROL
  // Inactive and draining lanes are read out without a read so that they never fill up.
  assign commit = (read_enable & ~search_read)
                | (search_result & (~read_sync | passing))
                | ((draining | ~active) & nonempty);
  assign rewind = found | draining | ~active | {LANES{pipeline_clear | timeout}};

  // STATE
  // Until every active lane is ready the active buffers are emptied as they fill, and the search starts
  // only after that, so that the port deskews once after a lane reset.
  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      running <= 1'b0;
      holding <= '0;
      draining <= '0;
      search_read <= '0;
      search_wait <= '0;
      search_result <= '0;
    end else if (restart || sync_error) begin
      running <= 1'b0;
      holding <= '0;
      draining <= '0;
      search_read <= '0;
      search_wait <= '0;
      search_result <= '0;
    end else if (waiting_ready) begin
      running <= 1'b0;
      holding <= '0;
      draining <= active;
      search_read <= '0;
      search_wait <= '0;
      search_result <= '0;
    end else if (timeout) begin
      running <= 1'b0;
      holding <= '0;
      draining <= active;
      search_read <= '0;
      search_wait <= '0;
      search_result <= '0;
    end else begin
      running <= aligned;
      holding <= aligned ? '0 : (holding & ~release_copy) | found;
      draining <= draining & nonempty;
      search_read <= read_request & {LANES{~aligned}};
      search_wait <= search_read & ~found;
      search_result <= search_wait & ~found;
    end
  end

  // SYNC WORD PASS-OVER
  // After a deskew error the port deskews from the next sync code. The lanes with the sync word in the failed
  // read (reference lanes) find the next sync code as their next sync word. A lane without it (a candidate)
  // finds one of two: its own copy of that sync word, ahead of it when the lane fell a word behind, or the
  // next sync code, when the sync word of the failed read was damaged on the candidate or was a false one on
  // a reference lane. Each lane counts the words that it reads without a sync word since the deskew error.
  // A candidate holds the first sync word that it finds. Once a reference lane has read more words without a
  // sync word than the candidate had read before it, that sync word lies ahead of the next sync code, so it
  // is a copy: the candidate lets it go, passes over it and searches on. The next sync code lies at the same
  // count on every lane, or one word earlier on a lane whose false sync word re-phased its word packing, so
  // it is never passed over. A copy lies within 29 words of a lane's stream after the failed read, so the
  // counts stop at 31 and a candidate at 31 keeps its sync word. One reference lane serves for all, the
  // lowest-numbered, since each of them reads the same words.
  always_comb begin
    reference_words = '0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (reference[lane]) begin
        reference_words = plain_words[lane];
      end
    end
  end

  // The comparison is registered, one cycle behind the counts. The counts only grow until the next deskew
  // error clears them, and no lane holds in the cycles right after it.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      overtaken[lane] <= reference_words > plain_words[lane];
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      release_copy[lane] = candidate[lane] & holding[lane] & overtaken[lane] & ~(&plain_words[lane]);
    end
  end

  always_ff @(posedge clk) begin
    if (!unit_rst_n || sync_error) begin
      plain_words <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (search_result[lane] && !read_sync[lane] && !(&plain_words[lane])) begin
          plain_words[lane] <= plain_words[lane] + 5'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      candidate <= '0;
      reference <= '0;
      passing <= '0;
    end else if (sync_error) begin
      candidate <= active & ~sync_lanes;
      reference <= active & sync_lanes;
      passing <= '0;
    end else if (restart || waiting_ready || timeout || aligned) begin
      candidate <= '0;
      reference <= '0;
      passing <= '0;
    end else begin
      candidate <= candidate & ~release_copy;
      passing <= (passing & ~sync_seen) | release_copy;
    end
  end

  // FIRST SEARCH
  // The restart of the first search after the last active lane is ready charges no lane. Its sync words
  // reach the write pointers of the other lanes around the end of the emptying, so some lanes keep one that
  // the rest have emptied, and a lane that is really missing is charged from the next search on.
  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      first_search <= 1'b0;
    end else if (waiting_ready) begin
      first_search <= 1'b1;
    end else if (aligned || timeout) begin
      first_search <= 1'b0;
    end
  end

  // WORDS TAKEN
  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      common_wait <= '0;
      common_result <= '0;
    end else begin
      common_wait <= read_enable & ~search_read;
      common_result <= common_wait;
    end
  end

  assign word_taken = common_result;

  // EVENT ATTRIBUTION
  // A deskew error is charged to the lanes that disagree with the majority, or to every active lane on a tie.
  always_comb begin
    sync_count = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      sync_count = sync_count + {3'd0, sync_lanes[lane] & active[lane]};
    end
  end

  assign sync_twice = {sync_count, 1'b0};
  assign lane_total = 5'd1 << lane_code;

  always_comb begin
    if (sync_twice > lane_total) begin
      blame = active & ~sync_lanes;
    end else if (sync_twice < lane_total) begin
      blame = active & sync_lanes;
    end else begin
      blame = active;
    end
  end

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      noword <= '0;
      deskew_lanes <= '0;
    end else begin
      noword <= !timeout ? '0 : running ? active & ~nonempty : searching & {LANES{~first_search}};
      deskew_lanes <= sync_error ? blame : '0;
    end
  end

endmodule
