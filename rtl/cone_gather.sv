module cone_gather #(
  parameter int SEED_SLOTS = 8
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // track buffer
  input  logic                         evt_valid,
  input  logic                         evt_slot,
  input  logic [7:0]                   evt_number,
  input  logic [6:0]                   evt_beats,
  input  logic [8:0]                   evt_track_count,
  input  logic                         evt_track_overflow,
  input  logic                         evt_track_format,
  input  logic                         evt_reset_error,
  input  logic [11:0]                  evt_time,
  output logic                         evt_release,
  output logic                         rd_en,
  output logic                         rd_slot,
  output logic [5:0]                   rd_addr,
  input  logic [511:0]                 rd_data,

  // seed store
  input  logic                         list_valid,
  input  logic [7:0]                   list_number,
  input  logic [3:0]                   list_count,
  input  logic                         list_seed_overflow,
  input  logic                         list_reset_error,
  input  logic [11:0]                  list_time,
  input  logic [SEED_SLOTS*37-1:0]     list_seeds,
  output logic                         list_release,
  input  logic                         seed_cut,
  input  logic                         seed_cut_last_valid,
  input  logic [7:0]                   seed_cut_last_number,

  // registers
  input  logic [18:0]                  cone_r2,
  input  logic [12:0]                  seed_et_min,

  // bundle memories
  output logic [SEED_SLOTS-1:0]        bundle_write_enable,
  output logic [SEED_SLOTS*5-1:0]      bundle_write_address,
  output logic [SEED_SLOTS*46-1:0]     bundle_write_data,
  output logic [SEED_SLOTS-1:0]        bundle_read_enable,
  output logic [4:0]                   bundle_read_address,

  // fit sequence
  output logic                         fit_active,
  output logic                         fit_half,
  output logic [2:0]                   fit_round,
  output logic [3:0]                   fit_step,
  output logic                         fit_read_first,
  output logic                         fit_read_last,

  // events in flight, one per half
  output logic [2*SEED_SLOTS*70-1:0]   sum_banks,
  output logic [255:0]                 event_fields,
  output logic [23:0]                  event_times,
  input  logic                         release_valid,
  input  logic                         release_half,

  output logic                         gather_busy,
  output logic                         fit_busy
);

  localparam int ROUNDS = (SEED_SLOTS % 2 == 0) ? SEED_SLOTS - 1 : SEED_SLOTS;

  // pairing by event number
  logic [7:0] track_lead;
  logic       same_event;
  logic       list_behind;
  logic       pairable;
  logic       discard;
  logic       start;
  logic       gather_half;
  logic       next_half;
  logic [1:0] half_busy;

  assign track_lead = evt_number - list_number;
  assign same_event = track_lead == 8'd0;
  // a difference of exactly 128 makes the list the older one
  assign list_behind = !same_event && track_lead <= 8'd128;
  assign next_half = ~gather_half;
  assign pairable = evt_valid && list_valid && !gather_busy;
  assign discard = pairable && list_behind;
  assign start = pairable && !list_behind && !half_busy[next_half];
  assign list_release = discard || (start && same_event);

  // seed reset seen by the core
  logic       cut_pending;
  logic       cut_valid;
  logic [7:0] cut_number;
  logic [7:0] cut_lead;
  logic       seed_error;

  assign cut_lead = evt_number - cut_number;
  assign seed_error = cut_pending && (!cut_valid || (cut_lead != 8'd0 && cut_lead <= 8'd128));

  always_ff @(posedge clk)
    if (!rst_n)
      cut_pending <= 1'b0;
    else if (seed_cut)
      cut_pending <= 1'b1;
    else if (start && seed_error)
      cut_pending <= 1'b0;

  always_ff @(posedge clk)
    if (seed_cut) begin
      cut_valid <= seed_cut_last_valid;
      cut_number <= seed_cut_last_number;
    end

  // later of the two completion times
  logic [11:0] time_lead;
  logic [11:0] event_time;

  assign time_lead = evt_time - list_time;
  assign event_time = (!same_event || time_lead < 12'd2048) ? evt_time : list_time;

  // half allocation, released by the decision
  always_ff @(posedge clk)
    if (!rst_n) begin
      gather_half <= 1'b1;
      half_busy <= 2'b00;
    end else begin
      if (start)
        gather_half <= next_half;
      if (start)
        half_busy[next_half] <= 1'b1;
      if (release_valid)
        half_busy[release_half] <= 1'b0;
    end

  // event fields, one set per half
  logic [1:0]  bundle_overflow;
  logic [6:0]  entry_total;
  logic        last_queued;

  for (genvar half = 0; half < 2; half++) begin : g_half
    logic        field_clk;
    logic [7:0]  number;
    logic [3:0]  seed_count;
    logic [8:0]  track_count;
    logic        track_overflow;
    logic        seed_overflow;
    logic        track_format;
    logic        reset_error;
    logic        seed_lost;
    logic        missing_seeds;
    logic [11:0] latest;
    logic [6:0]  entries;

    clock_gate u_field_gate (
      .clk(clk),
      .enable(start && next_half == 1'(half)),
      .test_enable(scan_en),
      .gated_clk(field_clk)
    );

    always_ff @(posedge field_clk) begin
      number <= evt_number;
      seed_count <= same_event ? list_count : 4'd0;
      track_count <= evt_track_count;
      track_overflow <= evt_track_overflow;
      seed_overflow <= same_event && list_seed_overflow;
      track_format <= evt_track_format;
      reset_error <= evt_reset_error || (same_event && list_reset_error);
      seed_lost <= seed_error;
      missing_seeds <= !same_event;
      latest <= event_time;
    end

    always_ff @(posedge clk)
      if (last_queued && gather_half == 1'(half))
        entries <= entry_total;

    assign event_fields[128*half +: 128] = {entries, 1'b0,
                                            missing_seeds, seed_lost, reset_error, track_format,
                                            bundle_overflow[half], seed_overflow, track_overflow,
                                            85'd0,
                                            track_count, seed_count, 7'd0, number};
    assign event_times[12*half +: 12] = latest;
  end

  // read-out of the track buffer
  logic       reading;
  logic [5:0] read_address;
  logic       read_slot;
  logic [6:0] beat_limit;
  logic [6:1] read_pipe;
  logic [6:1] last_pipe;
  logic [2:1] range_pipe;

  always_ff @(posedge clk)
    if (!rst_n) begin
      reading <= 1'b0;
      read_address <= 6'd0;
      read_pipe <= 6'd0;
      last_pipe <= 6'd0;
    end else begin
      if (start)
        reading <= 1'b1;
      else if (read_address == 6'd63)
        reading <= 1'b0;
      // the address wraps to 0 after the last entry, ready for the next event
      if (reading)
        read_address <= read_address + 6'd1;
      read_pipe <= {read_pipe[5:1], reading};
      last_pipe <= {last_pipe[5:1], reading && read_address == 6'd63};
    end

  always_ff @(posedge clk)
    if (start) begin
      read_slot <= evt_slot;
      beat_limit <= evt_beats;
    end

  always_ff @(posedge clk)
    range_pipe <= {range_pipe[1], {1'b0, read_address} < beat_limit};

  assign rd_en = reading;
  assign rd_slot = read_slot;
  assign rd_addr = read_address;
  assign evt_release = last_pipe[1];
  assign last_queued = last_pipe[6];

  // seeds and cone, latched for the event
  logic              seed_clk;
  logic [18:0]       cone_radius;
  logic [11:0]       seed_phi [SEED_SLOTS];
  logic [11:0]       seed_eta [SEED_SLOTS];
  logic [SEED_SLOTS-1:0] seed_active;

  clock_gate u_seed_gate (
    .clk(clk),
    .enable(start),
    .test_enable(scan_en),
    .gated_clk(seed_clk)
  );

  always_ff @(posedge seed_clk) begin
    cone_radius <= cone_r2;
    for (int slot = 0; slot < SEED_SLOTS; slot++) begin
      seed_phi[slot] <= list_seeds[37*slot +: 12];
      seed_eta[slot] <= list_seeds[37*slot+12 +: 12];
      seed_active[slot] <= same_event
                        && 4'(slot) < list_count
                        && list_seeds[37*slot+24 +: 13] >= seed_et_min;
    end
  end

  // broadcast register
  logic [11:0] track_phi [4];
  logic [11:0] track_eta [4];
  logic [3:0]  track_valid;
  logic [45:0] track_entry [4];
  logic [57:0] track_momentum [4];

  always_ff @(posedge clk)
    for (int lane = 0; lane < 4; lane++) begin
      track_phi[lane] <= rd_data[128*lane+74 +: 12];
      track_eta[lane] <= rd_data[128*lane+86 +: 12];
      track_valid[lane] <= range_pipe[2] && rd_data[128*lane+124 +: 4] != 4'd0;
      track_entry[lane] <= {rd_data[128*lane+111 +: 13],
                            rd_data[128*lane +: 16],
                            rd_data[128*lane+124 +: 4],
                            rd_data[128*lane+98 +: 13]};
      track_momentum[lane] <= rd_data[128*lane+16 +: 58];
    end

  // cone test, first stage: differences and window
  logic [SEED_SLOTS-1:0] near [4];
  logic [8:0]            eta_distance [4][SEED_SLOTS];
  logic [8:0]            phi_distance [4][SEED_SLOTS];
  logic [45:0]           near_entry [4];
  logic [57:0]           near_momentum [4];
  logic [SEED_SLOTS-1:0] match [4];
  logic [45:0]           match_entry [4];
  logic [57:0]           match_momentum [4];

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    for (genvar slot = 0; slot < SEED_SLOTS; slot++) begin : g_cone
      logic [12:0] delta_eta;
      logic [11:0] delta_phi;
      logic        eta_close;
      logic        phi_close;
      logic [18:0] distance;

      assign delta_eta = {track_eta[lane][11], track_eta[lane]} - {seed_eta[slot][11], seed_eta[slot]};
      assign delta_phi = track_phi[lane] - seed_phi[slot];
      assign eta_close = delta_eta[12:9] == 4'h0 || (delta_eta[12:9] == 4'hf && delta_eta[8:0] != 9'd0);
      assign phi_close = delta_phi[11:9] == 3'h0 || (delta_phi[11:9] == 3'h7 && delta_phi[8:0] != 9'd0);

      always_ff @(posedge clk) begin
        near[lane][slot] <= track_valid[lane] && seed_active[slot] && eta_close && phi_close;
        eta_distance[lane][slot] <= delta_eta[12] ? 9'd0 - delta_eta[8:0] : delta_eta[8:0];
        phi_distance[lane][slot] <= delta_phi[11] ? 9'd0 - delta_phi[8:0] : delta_phi[8:0];
      end

      // second stage: squared distance against the cone
      assign distance = 19'(eta_distance[lane][slot] * eta_distance[lane][slot])
                      + 19'(phi_distance[lane][slot] * phi_distance[lane][slot]);

      always_ff @(posedge clk)
        match[lane][slot] <= near[lane][slot] && distance <= cone_radius;
    end

    always_ff @(posedge clk) begin
      near_entry[lane] <= track_entry[lane];
      near_momentum[lane] <= track_momentum[lane];
      match_entry[lane] <= near_entry[lane];
      match_momentum[lane] <= near_momentum[lane];
    end
  end

  // momenta for the sums, one stage behind the queues
  logic [57:0] sum_momentum [4];

  always_ff @(posedge clk)
    for (int lane = 0; lane < 4; lane++)
      sum_momentum[lane] <= match_momentum[lane];

  // queues, sums and drain, one column per seed
  logic [3*SEED_SLOTS-1:0] gather_counts;
  logic [3*SEED_SLOTS-1:0] fit_counts;
  logic [SEED_SLOTS-1:0]   dropped;
  logic [SEED_SLOTS-1:0]   draining;

  always_comb begin
    entry_total = 7'd0;
    for (int slot = 0; slot < SEED_SLOTS; slot++)
      entry_total = entry_total + 7'(gather_counts[3*slot +: 3]);
  end

  for (genvar slot = 0; slot < SEED_SLOTS; slot++) begin : g_seed
    logic [2:0]   count [2];
    logic [2:0]   count_now;
    logic [3:0]   position [4];
    logic [3:0]   accept;
    logic [2:0]   taken;
    logic [5:0]   load;
    logic [45:0]  load_entry [6];
    logic [6*46-1:0] queue;
    logic [3:0]   sum_accept;
    logic [2:0]   drain_index;

    assign count_now = count[gather_half];
    assign gather_counts[3*slot +: 3] = count_now;
    assign fit_counts[3*slot +: 3] = count[fit_half];

    // ranks of this cycle's matches after those already queued
    always_comb begin
      logic [3:0] rank;
      rank = {1'b0, count_now};
      for (int lane = 0; lane < 4; lane++) begin
        position[lane] = rank;
        accept[lane] = match[lane][slot] && rank < 4'd6;
        rank = rank + {3'd0, match[lane][slot]};
      end
      taken = (rank > 4'd6) ? 3'd6 : rank[2:0];
      dropped[slot] = rank > 4'd6;
    end

    always_comb
      for (int entry = 0; entry < 6; entry++) begin
        load[entry] = 1'b0;
        load_entry[entry] = 46'd0;
        for (int lane = 0; lane < 4; lane++)
          if (accept[lane] && position[lane] == 4'(entry)) begin
            load[entry] = 1'b1;
            load_entry[entry] = load_entry[entry] | match_entry[lane];
          end
      end

    always_ff @(posedge clk)
      if (!rst_n) begin
        count[0] <= 3'd0;
        count[1] <= 3'd0;
      end else if (start)
        count[next_half] <= 3'd0;
      else if (read_pipe[5])
        count[gather_half] <= taken;

    for (genvar entry = 0; entry < 6; entry++) begin : g_entry
      logic        entry_clk;
      logic [45:0] stored;

      clock_gate u_entry_gate (
        .clk(clk),
        .enable(read_pipe[5] && load[entry]),
        .test_enable(scan_en),
        .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk)
        stored <= load_entry[entry];

      assign queue[46*entry +: 46] = stored;
    end

    // drain, one entry a cycle into the bundle memory
    always_ff @(posedge clk)
      if (!rst_n)
        drain_index <= 3'd0;
      else if (start)
        drain_index <= 3'd0;
      else if (draining[slot])
        drain_index <= drain_index + 3'd1;

    always_comb begin
      bundle_write_data[46*slot +: 46] = queue[45:0];
      for (int entry = 1; entry < 6; entry++)
        if (drain_index == 3'(entry))
          bundle_write_data[46*slot +: 46] = queue[46*entry +: 46];
    end

    assign draining[slot] = drain_index < count_now;
    assign bundle_write_enable[slot] = draining[slot];
    assign bundle_write_address[5*slot +: 5] = {gather_half, 1'b0, drain_index};

    // four-momentum sums
    always_ff @(posedge clk)
      sum_accept <= accept;

    logic signed [15:0] add_px;
    logic signed [15:0] add_py;
    logic signed [18:0] add_pz;
    logic [18:0]        add_e;
    logic [69:0]        bank_now;
    logic [69:0]        bank_next;

    assign bank_now = sum_banks[70*(SEED_SLOTS*gather_half+slot) +: 70];

    always_comb begin
      add_px = 16'sd0;
      add_py = 16'sd0;
      add_pz = 19'sd0;
      add_e = 19'd0;
      for (int lane = 0; lane < 4; lane++)
        if (sum_accept[lane]) begin
          add_px = add_px + 16'($signed(sum_momentum[lane][12:0]));
          add_py = add_py + 16'($signed(sum_momentum[lane][25:13]));
          add_pz = add_pz + 19'($signed(sum_momentum[lane][41:26]));
          add_e = add_e + 19'(sum_momentum[lane][57:42]);
        end
      bank_next[15:0] = bank_now[15:0] + add_px;
      bank_next[31:16] = bank_now[31:16] + add_py;
      bank_next[50:32] = bank_now[50:32] + add_pz;
      bank_next[69:51] = bank_now[69:51] + add_e;
    end

    for (genvar half = 0; half < 2; half++) begin : g_bank
      logic        bank_clk;
      logic [69:0] bank;

      clock_gate u_bank_gate (
        .clk(clk),
        .enable((start && next_half == 1'(half))
             || (read_pipe[6] && sum_accept != 4'd0 && gather_half == 1'(half))),
        .test_enable(scan_en),
        .gated_clk(bank_clk)
      );

      always_ff @(posedge bank_clk)
        bank <= start ? 70'd0 : bank_next;

      assign sum_banks[70*(SEED_SLOTS*half+slot) +: 70] = bank;
    end
  end

  always_ff @(posedge clk)
    for (int half = 0; half < 2; half++)
      if (start && next_half == 1'(half))
        bundle_overflow[half] <= 1'b0;
      else if (read_pipe[5] && gather_half == 1'(half) && dropped != '0)
        bundle_overflow[half] <= 1'b1;

  assign gather_busy = reading || read_pipe != 6'd0 || draining != '0;

  // fit sequence: rounds of 14 cycles, then two of changeover
  logic fit_pending;
  logic pending_half;
  logic fit_end;
  logic fit_free;
  logic launch;
  logic read_cycle;

  assign fit_end = fit_active && fit_round == 3'(ROUNDS) && fit_step == 4'd1;
  assign fit_free = !fit_active || fit_end;
  assign launch = (last_queued || fit_pending) && fit_free;

  always_ff @(posedge clk)
    if (!rst_n) begin
      fit_active <= 1'b0;
      fit_half <= 1'b0;
      fit_round <= 3'd0;
      fit_step <= 4'd0;
      fit_pending <= 1'b0;
      pending_half <= 1'b0;
    end else begin
      if (launch) begin
        fit_active <= 1'b1;
        fit_half <= fit_pending ? pending_half : gather_half;
        fit_round <= 3'd0;
        fit_step <= 4'd0;
      end else if (fit_end)
        fit_active <= 1'b0;
      else if (fit_active && fit_step == 4'd13) begin
        fit_round <= fit_round + 3'd1;
        fit_step <= 4'd0;
      end else if (fit_active)
        fit_step <= fit_step + 4'd1;
      if (last_queued && !fit_free) begin
        fit_pending <= 1'b1;
        pending_half <= gather_half;
      end else if (launch)
        fit_pending <= 1'b0;
    end

  assign read_cycle = fit_active && fit_round < 3'(ROUNDS) && fit_step < 4'd6;
  assign fit_read_first = read_cycle && fit_step == 4'd0;
  assign fit_read_last = read_cycle && fit_step == 4'd5;
  assign bundle_read_address = {fit_half, fit_step};
  assign fit_busy = fit_active;

  for (genvar slot = 0; slot < SEED_SLOTS; slot++) begin : g_read
    assign bundle_read_enable[slot] = read_cycle && fit_step[2:0] < fit_counts[3*slot +: 3];
  end

  // a half is taken only when its last decision has left and no round reads it
  half_free_at_start : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    start |-> !half_busy[next_half] && !(read_cycle && fit_half == next_half));
  release_of_busy_half : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    release_valid |-> half_busy[release_half]);
  release_after_rounds : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    release_valid |-> !(fit_active && fit_half == release_half && fit_round < 3'(ROUNDS)));
  fit_of_busy_half : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    fit_active |-> half_busy[fit_half]);
  one_event_waiting : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    last_queued |-> !fit_pending);

  for (genvar slot = 0; slot < SEED_SLOTS; slot++) begin : g_check
    write_to_own_half : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      bundle_write_enable[slot] |-> half_busy[gather_half]);
    // no entry is read by a round before the drain has written it
    read_after_write : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      bundle_read_enable[slot] && gather_busy && fit_half == gather_half
      |-> fit_step[2:0] < g_seed[slot].drain_index);
  end

endmodule
