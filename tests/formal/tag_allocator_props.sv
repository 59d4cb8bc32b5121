// Tag allocator properties

module tag_allocator_props
  import kerf_epc_pkg::*;
#(
  parameter int TAGS = 1024,
  parameter bit INVARIANTS = 1'b1,
  parameter int CHECK = -1
) (
  input logic             clk,
  input logic             rst_n,
  input logic [1:0]       alloc_valid,
  input logic [1:0][3:0]  alloc_class,
  input logic [1:0][11:0] alloc_port,
  input logic [1:0][11:0] alloc_tag,
  input logic             lookup_request_valid,
  input logic [9:0]       lookup_request_tag
);

  localparam int BANKS = 4;
  localparam logic [1023:0] TAG_EXISTS = {1024{1'b1}} >> (1024 - TAGS);

  logic [1:0] alloc_grant;
  logic [1:0][9:0] alloc_host_tag;
  logic lookup_hit;
  logic lookup_frees;
  logic [1:0] table_write_valid;
  logic [1:0][9:0] table_write_tag;
  logic [1:0][27:0] table_write_data;
  logic [10:0] tags_busy;
  logic [3:0] lookup_bank_next;
  logic [3:0] lookup_bank;
  logic [15:0] lookup_middle;
  logic [15:0] lookup_top;
  logic lookup_valid;
  logic [9:0] lookup_tag;

  // register the lookup request as the lookup port does
  // The allocator sees the request's bank in cycle 0 and the decoded tag in cycle 1, and the
  // lookup port clears the request in reset.
  assign lookup_bank_next = rst_n && lookup_request_valid ? 4'd1 << lookup_request_tag[1:0] : 4'd0;

  always_ff @(posedge clk) begin
    lookup_valid <= rst_n && lookup_request_valid;
    lookup_tag <= lookup_request_tag;
  end

  assign lookup_bank = lookup_valid ? 4'd1 << lookup_tag[1:0] : 4'd0;
  assign lookup_middle = 16'd1 << lookup_tag[5:2];
  assign lookup_top = 16'd1 << lookup_tag[9:6];

  tag_allocator #(
    .TAGS(TAGS)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .alloc_valid(alloc_valid),
    .alloc_class(alloc_class),
    .alloc_port(alloc_port),
    .alloc_tag(alloc_tag),
    .alloc_grant(alloc_grant),
    .alloc_host_tag(alloc_host_tag),
    .lookup_bank_next(lookup_bank_next),
    .lookup_bank(lookup_bank),
    .lookup_middle(lookup_middle),
    .lookup_top(lookup_top),
    .lookup_hit(lookup_hit),
    .lookup_frees(lookup_frees),
    .table_write_valid(table_write_valid),
    .table_write_tag(table_write_tag),
    .table_write_data(table_write_data),
    .tags_busy(tags_busy)
  );

  // start in reset
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // lane 1 is used only together with lane 0
  always_comb begin
    assume (!alloc_valid[1] || alloc_valid[0]);
  end

  // Decode a tag by comparison instead of indexing a vector, which keeps wide shifters out of
  // the reference.
  function automatic logic selected(input logic [1023:0] vector, input logic [9:0] index);
    selected = 1'b0;
    for (int tag = 0; tag < 1024; tag++) begin
      selected |= vector[tag] && index == 10'(tag);
    end
  endfunction

  // reference state of every tag
  logic [1023:0] busy;
  logic [1023:0] due;
  logic [1023:0] granted;
  logic [1023:0] granted_two;
  logic [1023:0] looked_up;

  always_comb begin
    for (int tag = 0; tag < 1024; tag++) begin
      logic lane0;
      logic lane1;

      lane0 = alloc_grant[0] && alloc_host_tag[0] == 10'(tag);
      lane1 = alloc_grant[1] && alloc_host_tag[1] == 10'(tag);
      granted[tag] = lane0 || lane1;
      granted_two[tag] = lane1 ? two_answers(alloc_class[1]) : two_answers(alloc_class[0]);
      looked_up[tag] = lookup_valid && lookup_tag == 10'(tag) && busy[tag];
    end
  end

  // A lookup of a busy tag clears its answer bit and frees it once no answer is left
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
      due <= '0;
    end else begin
      for (int tag = 0; tag < 1024; tag++) begin
        if (looked_up[tag]) begin
          busy[tag] <= due[tag];
          due[tag] <= 1'b0;
        end else if (granted[tag]) begin
          busy[tag] <= 1'b1;
          due[tag] <= granted_two[tag];
        end
      end
    end
  end

  // banks that may be granted by the reference state
  logic [BANKS-1:0] bank_open;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_open[bank] = 1'b0;
      for (int index = 0; index < 256; index++) begin
        bank_open[bank] |= TAG_EXISTS[index * BANKS + bank] & ~busy[index * BANKS + bank];
      end
      if (lookup_valid && lookup_tag[1:0] == 2'(bank)) begin
        bank_open[bank] = 1'b0;
      end
    end
  end

  // free tags of every group of sixteen entries
  localparam int GROUPS = 16;
  localparam int GROUP_ENTRIES = 16;

  function automatic logic [4:0] group_popcount(input logic [1023:0] free, input int bank, input int group);
    group_popcount = '0;
    for (int entry = 0; entry < GROUP_ENTRIES; entry++) begin
      group_popcount += 5'(free[(group * GROUP_ENTRIES + entry) * BANKS + bank]);
    end
  endfunction

  function automatic logic in_group(input logic [9:0] tag, input int bank, input int group);
    in_group = tag[1:0] == 2'(bank) && tag[9:6] == 4'(group);
  endfunction

  logic [BANKS-1:0][GROUPS-1:0][4:0] group_free;
  logic reference_frees;

  assign reference_frees = |(looked_up & ~due);

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int group = 0; group < GROUPS; group++) begin
        if (!rst_n) begin
          group_free[bank][group] <= group_popcount(TAG_EXISTS, bank, group);
        end else begin
          group_free[bank][group] <= group_free[bank][group]
                                   - 5'(alloc_grant[0] && in_group(alloc_host_tag[0], bank, group))
                                   - 5'(alloc_grant[1] && in_group(alloc_host_tag[1], bank, group))
                                   + 5'(reference_frees && in_group(lookup_tag, bank, group));
        end
      end
    end
  end

  function automatic logic [8:0] bank_sum(input logic [GROUPS-1:0][4:0] counts);
    bank_sum = '0;
    for (int group = 0; group < GROUPS; group++) begin
      bank_sum += 9'(counts[group]);
    end
  endfunction

  // index of every check
  localparam int GRANT_ORDERED = 0;
  localparam int GRANT_REQUESTED = 1;
  localparam int GRANT_IN_RANGE = 2;
  localparam int GRANT_NOT_BUSY = 4;
  localparam int GRANT_AVOIDS_LOOKUP = 6;
  localparam int GRANT_BANKS_DIFFER = 8;
  localparam int GRANT_WHEN_OPEN = 9;
  localparam int LOOKUP_HIT_MATCHES = 11;
  localparam int LOOKUP_FREES_MATCHES = 12;
  localparam int BUSY_EXISTS = 13;
  localparam int DUE_BUSY = 14;
  localparam int TAG_FREE_MATCHES = 15;
  localparam int ANSWER_DUE_MATCHES = 16;
  localparam int GROUP_FREE_MATCHES = 17;
  localparam int BANK_COUNT_MATCHES = 81;
  localparam int BANK_HAS_FREE_MATCHES = 85;
  localparam int ELIGIBLE_MATCHES = 89;
  localparam int ANY_ELIGIBLE_MATCHES = 90;
  localparam int TWO_ELIGIBLE_MATCHES = 91;
  localparam int CHECKS = 92;

  // assert every check, or the one check of a proof task
  if (CHECK < -1 || CHECK >= CHECKS) begin : g_check_range
    $error("check %0d is not one of the %0d checks", CHECK, CHECKS);
  end

  function automatic logic asserted(input int check);
    asserted = CHECK == -1 || CHECK == check;
  endfunction

  // check grants out of reset
  // A grant in a reset cycle changes no state, since the allocator and the reference both take
  // the reset at that edge.
  logic grant_ordered;
  logic grant_requested;
  logic [1:0] grant_in_range;
  logic [1:0] grant_not_busy;
  logic [1:0] grant_avoids_lookup;
  logic grant_banks_differ;

  always_comb begin
    grant_ordered = 1'b1;
    grant_requested = 1'b1;
    grant_in_range = '1;
    grant_not_busy = '1;
    grant_avoids_lookup = '1;
    grant_banks_differ = 1'b1;
    if (started && rst_n) begin
      grant_ordered = !alloc_grant[1] || alloc_grant[0];
      grant_requested = (alloc_grant & ~alloc_valid) == '0;
      for (int lane = 0; lane < 2; lane++) begin
        if (alloc_grant[lane]) begin
          grant_in_range[lane] = 11'(alloc_host_tag[lane]) < 11'(TAGS);
          grant_not_busy[lane] = !selected(busy, alloc_host_tag[lane]);
          grant_avoids_lookup[lane] = !lookup_valid || alloc_host_tag[lane][1:0] != lookup_tag[1:0];
        end
      end
      if (alloc_grant[1]) begin
        grant_banks_differ = alloc_host_tag[0][1:0] != alloc_host_tag[1][1:0];
      end
    end
  end

  // check that a request waits only while fewer banks are open
  logic [1:0] grant_when_open;

  always_comb begin
    grant_when_open = '1;
    if (started && rst_n) begin
      if (alloc_valid[0] && bank_open != '0) begin
        grant_when_open[0] = alloc_grant[0];
      end
      if (alloc_valid[1] && $countones(bank_open) >= 2) begin
        grant_when_open[1] = alloc_grant[1];
      end
    end
  end

  // check lookups
  logic lookup_hit_matches;
  logic lookup_frees_matches;

  always_comb begin
    lookup_hit_matches = 1'b1;
    lookup_frees_matches = 1'b1;
    if (started) begin
      lookup_hit_matches = lookup_hit == (lookup_valid && 11'(lookup_tag) < 11'(TAGS) && selected(busy, lookup_tag));
      lookup_frees_matches = lookup_frees == (lookup_hit && !selected(due, lookup_tag));
    end
  end

  // The invariants below tie the allocator's state to the reference, so that induction can start
  // from any state that meets them. Each bank count is split into group counts to keep every
  // population count at sixteen bits. A seeded-fault run turns them off, because the bank
  // invariant would otherwise fail first and hide which functional check caught the fault.
  logic busy_exists;
  logic due_busy;
  logic tag_free_matches;
  logic answer_due_matches;
  logic [BANKS-1:0][GROUPS-1:0] group_free_matches;
  logic [BANKS-1:0] bank_count_matches;
  logic [BANKS-1:0] bank_has_free_matches;
  logic eligible_matches;
  logic any_eligible_matches;
  logic two_eligible_matches;

  always_comb begin
    busy_exists = 1'b1;
    due_busy = 1'b1;
    tag_free_matches = 1'b1;
    answer_due_matches = 1'b1;
    group_free_matches = '1;
    bank_count_matches = '1;
    bank_has_free_matches = '1;
    eligible_matches = 1'b1;
    any_eligible_matches = 1'b1;
    two_eligible_matches = 1'b1;
    if (started && INVARIANTS) begin
      busy_exists = (busy & ~TAG_EXISTS) == '0;
      due_busy = (due & ~busy) == '0;
      tag_free_matches = dut.tag_free == (~busy & TAG_EXISTS);
      answer_due_matches = dut.answer_due == due;
      for (int bank = 0; bank < BANKS; bank++) begin
        for (int group = 0; group < GROUPS; group++) begin
          group_free_matches[bank][group] = group_free[bank][group] == group_popcount(dut.tag_free, bank, group);
        end
        bank_count_matches[bank] = dut.bank_free_count[bank] == bank_sum(group_free[bank]);
        bank_has_free_matches[bank] = dut.bank_has_free[bank] == (dut.bank_free_count[bank] != '0);
      end
      eligible_matches = dut.bank_eligible == (dut.bank_has_free & ~lookup_bank);
      any_eligible_matches = dut.any_eligible == (dut.bank_eligible != '0);
      two_eligible_matches = dut.two_eligible == ($countones(dut.bank_eligible) >= 2);
    end
  end

  // record whether every check held in every earlier cycle
  logic all_checks_hold;
  logic history_ok = 1'b1;

  assign all_checks_hold = grant_ordered && grant_requested && &grant_in_range && &grant_not_busy
                           && &grant_avoids_lookup && grant_banks_differ && &grant_when_open
                           && lookup_hit_matches && lookup_frees_matches && busy_exists && due_busy
                           && tag_free_matches && answer_due_matches && &group_free_matches
                           && &bank_count_matches && &bank_has_free_matches && eligible_matches
                           && any_eligible_matches && two_eligible_matches;

  always_ff @(posedge clk) begin
    history_ok <= history_ok && all_checks_hold;
  end

  // Each proof task asserts one check and assumes that every check held in all earlier cycles.
  // When every task passes from reset, no check can be the first to fail, so all of them hold.
  always_comb begin
    assume (history_ok);
  end

  // assert the checks of this task
  if (asserted(GRANT_ORDERED)) begin : g_grant_ordered
    always_comb assert (grant_ordered);
  end

  if (asserted(GRANT_REQUESTED)) begin : g_grant_requested
    always_comb assert (grant_requested);
  end

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    if (asserted(GRANT_IN_RANGE + lane)) begin : g_in_range
      always_comb assert (grant_in_range[lane]);
    end

    if (asserted(GRANT_NOT_BUSY + lane)) begin : g_not_busy
      always_comb assert (grant_not_busy[lane]);
    end

    if (asserted(GRANT_AVOIDS_LOOKUP + lane)) begin : g_avoids_lookup
      always_comb assert (grant_avoids_lookup[lane]);
    end

    if (asserted(GRANT_WHEN_OPEN + lane)) begin : g_when_open
      always_comb assert (grant_when_open[lane]);
    end
  end

  if (asserted(GRANT_BANKS_DIFFER)) begin : g_grant_banks_differ
    always_comb assert (grant_banks_differ);
  end

  if (asserted(LOOKUP_HIT_MATCHES)) begin : g_lookup_hit_matches
    always_comb assert (lookup_hit_matches);
  end

  if (asserted(LOOKUP_FREES_MATCHES)) begin : g_lookup_frees_matches
    always_comb assert (lookup_frees_matches);
  end

  if (INVARIANTS) begin : g_invariants
    if (asserted(BUSY_EXISTS)) begin : g_busy_exists
      always_comb assert (busy_exists);
    end

    if (asserted(DUE_BUSY)) begin : g_due_busy
      always_comb assert (due_busy);
    end

    if (asserted(TAG_FREE_MATCHES)) begin : g_tag_free_matches
      always_comb assert (tag_free_matches);
    end

    if (asserted(ANSWER_DUE_MATCHES)) begin : g_answer_due_matches
      always_comb assert (answer_due_matches);
    end

    for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
      for (genvar group = 0; group < GROUPS; group++) begin : g_group
        if (asserted(GROUP_FREE_MATCHES + bank * GROUPS + group)) begin : g_free_matches
          always_comb assert (group_free_matches[bank][group]);
        end
      end

      if (asserted(BANK_COUNT_MATCHES + bank)) begin : g_count_matches
        always_comb assert (bank_count_matches[bank]);
      end

      if (asserted(BANK_HAS_FREE_MATCHES + bank)) begin : g_has_free_matches
        always_comb assert (bank_has_free_matches[bank]);
      end
    end

    if (asserted(ELIGIBLE_MATCHES)) begin : g_eligible_matches
      always_comb assert (eligible_matches);
    end

    if (asserted(ANY_ELIGIBLE_MATCHES)) begin : g_any_eligible_matches
      always_comb assert (any_eligible_matches);
    end

    if (asserted(TWO_ELIGIBLE_MATCHES)) begin : g_two_eligible_matches
      always_comb assert (two_eligible_matches);
    end
  end

  // reach a grant on both lanes after earlier grants under the proof's assumption
  always_comb begin
    if (started && rst_n) begin
      cover (history_ok && alloc_grant == 2'b11 && tags_busy >= 11'd2);
    end
  end

endmodule
