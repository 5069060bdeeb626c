module credit_coalescer #(
  parameter int ENTRIES = 32,
  parameter int AGE     = 16
) (
  input  logic       clock,
  input  logic       reset_n,
  input  logic       core_busy,
  input  logic       scan_en,

  input  logic       credit_in_valid,
  output logic       credit_in_ready,
  input  logic [9:0] credit_in_node,
  input  logic       credit_in_vc,

  output logic       arrival_valid,
  output logic [9:0] arrival_node,
  output logic       arrival_vc,

  input  logic [9:0] lookup_node_other [2],
  input  logic [1:0] issue,
  output logic [7:0] fold_count [2],

  output logic [3:0] aged_banks,
  input  logic [3:0] drain_allowed [3],
  output logic [3:0] drain_select,
  output logic [5:0] drain_word [4],
  output logic [1:0] drain_lane [4],
  output logic [3:0] drain_vc,
  output logic [7:0] drain_count [4],

  output logic       merge_overflow
);

  // the three outcomes of stage A: no launch, a vc0 launch, a vc1 launch
  localparam int OUTCOMES = 3;

  typedef struct packed {
    logic [9:0] node;
    logic       vc;
    logic [7:0] count;
    logic [4:0] age;
    logic [1:0] bank;
    logic [3:0] bank_onehot;
  } entry_t;

  // what the age tracking needs of an entry
  typedef struct packed {
    logic [9:0] node;
    logic       vc;
    logic [1:0] bank;
  } tag_t;

  entry_t [ENTRIES-1:0] entries;
  entry_t [ENTRIES-1:0] updated;
  entry_t               allocated;
  logic [ENTRIES-1:0]   valid;
  logic [ENTRIES-1:0]   vacant;
  logic [ENTRIES-1:0]   valid_next;

  // older[i][j]: entry i was allocated before entry j
  logic [ENTRIES-1:0]   older [ENTRIES];
  logic [ENTRIES-1:0]   in_bank [4];

  logic [9:0]           lookup_node [2];
  logic [ENTRIES-1:0]   match_vector [2];

  logic [ENTRIES-1:0]   bank_head;
  logic [ENTRIES-1:0]   oldest;
  logic [ENTRIES-1:0]   second;
  logic                 oldest_here;
  logic                 second_here;
  tag_t                 oldest_tag;
  tag_t                 second_tag;
  tag_t                 third_tag;
  tag_t                 allocated_tag;
  logic [ENTRIES-1:0]   rest;
  logic [ENTRIES-1:0]   rest_valid;
  logic [ENTRIES-1:0]   third;
  logic [ENTRIES-1:0]   third_fold;
  logic [ENTRIES-1:0]   fourth;
  logic                 third_here;
  logic                 fourth_here;
  logic [ENTRIES-1:0]   ripe;
  logic [3:0]           aged_of [3];
  logic [4:0]           stays [OUTCOMES];
  logic [3:0]           first_pick [OUTCOMES];
  logic [4:1]           second_pick [OUTCOMES];
  logic [3:0]           first_now;
  logic [4:1]           second_now;
  logic [ENTRIES-1:0]   oldest_found;
  logic [ENTRIES-1:0]   second_found;
  tag_t                 oldest_tag_found;
  logic [3:0]           aged_now;

  logic [ENTRIES-1:0]   drained [OUTCOMES];
  logic [3:0]           choice [OUTCOMES];
  logic [ENTRIES-1:0]   removed [OUTCOMES];
  logic                 allocate [OUTCOMES];
  logic                 lost [OUTCOMES];
  logic [OUTCOMES-1:0]  outcome;
  logic [ENTRIES-1:0]   leaving;
  logic                 allocate_now;
  logic                 lost_now;

  logic [ENTRIES-1:0]   free_first;
  logic [ENTRIES-1:0]   claim;
  logic [1:0]           free_count;
  logic [ENTRIES-1:0]   arrival_hit;
  logic [ENTRIES-1:0]   saturated;
  logic                 hit_any;
  logic                 hit_saturated;
  logic [1:0]           arrival_bank;
  logic                 take;

  // inclusive prefix or, toward higher positions
  function automatic logic [ENTRIES-1:0] through(input logic [ENTRIES-1:0] bits);
    logic [ENTRIES-1:0] spread;
    spread = bits;
    for (int step = 1; step < ENTRIES; step = step * 2) begin
      spread = spread | (spread << step);
    end
    return spread;
  endfunction

  // input register, ready only while three entries are free, one for each credit
  // that can be on its way when the ready is seen
  always_comb begin
    free_count = '0;
    for (int index = 0; index < ENTRIES; index++) begin
      if (!valid[index] && (free_count != 2'd3)) begin
        free_count = free_count + 2'd1;
      end
    end
  end

  assign take = credit_in_valid & credit_in_ready;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      arrival_valid <= 1'b0;
      credit_in_ready <= 1'b0;
    end else begin
      arrival_valid <= take;
      credit_in_ready <= ~core_busy & (free_count == 2'd3);
    end
  end

  gated_register #(.WIDTH(11)) u_arrival (
    .clock       (clock),
    .reset_n     (1'b1),
    .enable      (take),
    .test_enable (scan_en),
    .d           ({credit_in_node, credit_in_vc}),
    .q           ({arrival_node, arrival_vc})
  );

  // Entries stay in their place, and the order of allocation is kept as one bit for
  // each pair. A claimed entry is younger than every other, which holds for the
  // valid ones, and an entry claimed but not allocated is rewritten when it is.
  assign free_first = ~valid & ~(through(~valid) << 1);
  assign claim = {ENTRIES{arrival_valid}} & free_first;

  for (genvar index = 0; index < ENTRIES; index++) begin : g_order
    for (genvar other = 0; other < ENTRIES; other++) begin : g_pair
      if (index < other) begin : g_kept
        logic earlier;

        always_ff @(posedge clock) begin
          if (claim[index] || claim[other]) begin
            earlier <= claim[other];
          end
        end

        assign older[index][other] = earlier;
      end else if (index > other) begin : g_mirror
        assign older[index][other] = ~g_order[other].g_pair[index].g_kept.earlier;
      end else begin : g_self
        assign older[index][other] = 1'b1;
      end
    end
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_in_bank
    for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
      assign in_bank[bank][index] = valid[index] & entries[index].bank_onehot[bank];
    end
  end

  // lookups of the two launch candidates
  for (genvar vc = 0; vc < 2; vc++) begin : g_lookup
    assign lookup_node[vc] = ~lookup_node_other[vc];

    for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
      assign match_vector[vc][index] = valid[index] & (entries[index].vc == 1'(vc)) & (entries[index].node == lookup_node[vc]);
    end

    always_comb begin
      fold_count[vc] = '0;
      for (int index = 0; index < ENTRIES; index++) begin
        fold_count[vc] = fold_count[vc] | ({8{match_vector[vc][index]}} & entries[index].count);
      end
    end
  end

  // oldest entry of each bank, the only one that bank can drain
  for (genvar index = 0; index < ENTRIES; index++) begin : g_head
    logic [ENTRIES-1:0] apart;

    for (genvar other = 0; other < ENTRIES; other++) begin : g_apart
      assign apart[other] = entries[other].bank != entries[index].bank;
    end

    assign bank_head[index] = valid[index] & &(vacant | apart | older[index]);
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    entry_t first_entry;

    always_comb begin
      first_entry = '0;
      for (int index = 0; index < ENTRIES; index++) begin
        first_entry = first_entry | ({$bits(entry_t){bank_head[index] & in_bank[bank][index]}} & entries[index]);
      end
    end

    assign drain_word[bank] = first_entry.node[9:4];
    assign drain_lane[bank] = first_entry.node[3:2];
    assign drain_vc[bank] = first_entry.vc;
    assign drain_count[bank] = first_entry.count;
  end

  // The oldest entry takes its bank once it has waited AGE cycles. The two oldest
  // entries and the tag of the oldest are kept in registers and the next two are
  // found from them, because a fold and a drain can take two of them in one cycle.
  // The bank taken by age is then known a cycle ahead. The third is found twice,
  // from vacant and from valid, and the copy from vacant feeds only the fold and
  // drain checks of the outcomes, so that its search carries a light load.
  assign rest = ~vacant & ~oldest & ~second;
  assign rest_valid = valid & ~oldest & ~second;

  for (genvar index = 0; index < ENTRIES; index++) begin : g_oldest
    assign third_fold[index] = rest[index] & &(~rest | older[index]);
    assign third[index] = rest_valid[index] & &(~rest_valid | older[index]);
    assign fourth[index] = rest_valid[index] & ~third[index] & &(~rest_valid | third | older[index]);
    assign ripe[index] = entries[index].age >= 5'(AGE - 1);
  end

  // at least three and at least four entries, found from the two oldest alone
  assign third_here = |rest_valid;
  assign fourth_here = |(rest_valid & (through(rest_valid) << 1));

  always_comb begin
    second_tag = '0;
    third_tag = '0;
    for (int index = 0; index < ENTRIES; index++) begin
      second_tag = second_tag | ({$bits(tag_t){second[index]}} & {entries[index].node, entries[index].vc, entries[index].bank});
      third_tag = third_tag | ({$bits(tag_t){third[index]}} & {entries[index].node, entries[index].vc, entries[index].bank});
    end
  end

  assign aged_of[0] = {4{|(oldest & ripe)}} & (4'b0001 << oldest_tag.bank);
  assign aged_of[1] = {4{|(second & ripe)}} & (4'b0001 << second_tag.bank);
  assign aged_of[2] = {4{|(third & ripe)}} & (4'b0001 << third_tag.bank);

  // entry updates that do not depend on stage A
  for (genvar index = 0; index < ENTRIES; index++) begin : g_update
    entry_t entry;
    entry_t entry_updated;

    assign entry = entries[index];
    assign arrival_hit[index] = valid[index] & (entry.node == arrival_node) & (entry.vc == arrival_vc);
    assign saturated[index] = entry.count == 8'hFF;
    assign entry_updated.node = entry.node;
    assign entry_updated.vc = entry.vc;
    assign entry_updated.count = entry.count + {7'd0, arrival_valid & arrival_hit[index] & ~saturated[index]};
    assign entry_updated.age = entry.age + {4'd0, entry.age < 5'(AGE)};
    assign entry_updated.bank = entry.bank;
    assign entry_updated.bank_onehot = entry.bank_onehot;
    assign updated[index] = entry_updated;

    bank_onehot_kept: assert property (@(posedge clock) disable iff (!reset_n) !valid[index] || (entry.bank_onehot == (4'b0001 << entry.bank)));
  end

  assign hit_any = |arrival_hit;
  assign hit_saturated = |(arrival_hit & saturated);

  // every outcome is worked out ahead, so the launch decision only selects one
  for (genvar choice_index = 0; choice_index < OUTCOMES; choice_index++) begin : g_outcome
    logic [ENTRIES-1:0] allowed;
    logic [ENTRIES-1:0] fold_vector;
    logic [2:0]         fold_tag;
    logic [2:0]         drain_tag;
    logic               hit_leaves;
    logic [2:0]         kept;
    logic               one_gone;
    logic               both_gone;

    // One drain per cycle, the oldest entry whose bank is allowed. The masks of the
    // launches lie within the mask of no launch. Each entry keeps its bank one-hot as
    // well, for these masks, so that the bank bits carry only the wide compares.
    for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
      assign allowed[index] = valid[index] & |(drain_allowed[choice_index] & entries[index].bank_onehot);
    end

    for (genvar index = 0; index < ENTRIES; index++) begin : g_drained
      assign drained[choice_index][index] = allowed[index] & &(~allowed | older[index]);
    end

    for (genvar bank = 0; bank < 4; bank++) begin : g_choice
      assign choice[choice_index][bank] = |(drained[choice_index] & in_bank[bank]);
    end

    if (choice_index == 0) begin : g_no_launch
      assign fold_vector = '0;
    end else begin : g_launch
      assign fold_vector = match_vector[choice_index - 1];
    end

    assign removed[choice_index] = fold_vector | drained[choice_index];

    // A credit merges into its entry unless that entry leaves now, then it takes a new
    // one. Its entry leaves by the fold when the credit is for the launch itself, and
    // by the drain when it is the entry drained.
    if (choice_index == 0) begin : g_no_hit_fold
      assign hit_leaves = |(arrival_hit & drained[choice_index]);
    end else begin : g_hit_fold
      assign hit_leaves = ((arrival_vc == 1'(choice_index - 1)) & (arrival_node == lookup_node[choice_index - 1])) | |(arrival_hit & drained[choice_index]);
    end

    assign allocate[choice_index] = arrival_valid & ~(hit_any & ~hit_leaves);
    assign lost[choice_index] = arrival_valid & hit_saturated & ~hit_leaves;

    allocate_found: assert property (@(posedge clock) disable iff (!reset_n) (allocate[choice_index] == (arrival_valid & ~|(arrival_hit & ~removed[choice_index]))) && (lost[choice_index] == (|(arrival_hit & saturated & ~removed[choice_index]) & arrival_valid)));

    // Which of the four oldest entries and the new one are left after this outcome.
    // The oldest entry drains whenever its bank is allowed, the next ones only when
    // the banks of those ahead are not. The two oldest are compared with the launch
    // candidate, the third is looked up in the fold lookup. A fourth that leaves
    // never matters, as only two entries leave in a cycle.
    if (choice_index == 0) begin : g_no_fold
      assign fold_tag = '0;
    end else begin : g_fold
      assign fold_tag[0] = (oldest_tag.vc == 1'(choice_index - 1)) & (oldest_tag.node == lookup_node[choice_index - 1]);
      assign fold_tag[1] = (second_tag.vc == 1'(choice_index - 1)) & (second_tag.node == lookup_node[choice_index - 1]);
      assign fold_tag[2] = |(third_fold & match_vector[choice_index - 1]);
    end

    assign drain_tag[0] = drain_allowed[choice_index][oldest_tag.bank];
    assign drain_tag[1] = drain_allowed[choice_index][second_tag.bank] & ~drain_tag[0];
    assign drain_tag[2] = |(third_fold & allowed) & ~drain_tag[0] & ~drain_allowed[choice_index][second_tag.bank];

    assign stays[choice_index] = {allocate[choice_index], fourth_here, third_here & ~(fold_tag[2] | drain_tag[2]), second_here & ~(fold_tag[1] | drain_tag[1]), oldest_here & ~(fold_tag[0] | drain_tag[0])};
    assign kept = stays[choice_index][2:0];
    assign one_gone = kept[0] ^ kept[1];
    assign both_gone = ~kept[0] & ~kept[1];

    // The first and second of the remaining entries, in order of age. At most two
    // entries leave, so the third stays when the two oldest both leave, and its own
    // fold or drain, the latest term, only matters when one of them leaves.
    assign first_pick[choice_index][0] = kept[0];
    assign first_pick[choice_index][1] = ~kept[0] & kept[1];
    assign first_pick[choice_index][2] = both_gone & third_here;
    assign first_pick[choice_index][3] = both_gone & ~third_here & allocate[choice_index];
    assign second_pick[choice_index][1] = kept[0] & kept[1];
    assign second_pick[choice_index][2] = one_gone & kept[2];
    assign second_pick[choice_index][3] = fourth_here & ((one_gone & ~kept[2]) | both_gone);
    assign second_pick[choice_index][4] = allocate[choice_index] & ~fourth_here & ((one_gone & ~kept[2]) | (both_gone & third_here));

    picks_found: assert property (@(posedge clock) disable iff (!reset_n) (first_pick[choice_index][2] == (both_gone & kept[2])) && (first_pick[choice_index][3] == (both_gone & ~kept[2] & allocate[choice_index])) && (second_pick[choice_index][3] == (fourth_here & ((2'(kept[0]) + 2'(kept[1]) + 2'(kept[2])) == 2'd1))) && (second_pick[choice_index][4] == (allocate[choice_index] & ((3'(kept[0]) + 3'(kept[1]) + 3'(kept[2]) + 3'(fourth_here)) == 3'd1))));

    stays_found: assert property (@(posedge clock) disable iff (!reset_n) stays[choice_index][2:0] == {|(third & ~removed[choice_index]), |(second & ~removed[choice_index]), |(oldest & ~removed[choice_index])});

    // Only the outcome that the launch decision selects is judged. A launch outcome looks up
    // the candidate register of its launch queue, which has no reset and holds no descriptor
    // before the first push into that queue, and issue never selects the outcome then. The
    // other checks of each outcome hold for any candidate.
    fold_apart_from_drain: assert property (@(posedge clock) disable iff (!reset_n) !outcome[choice_index] || ((fold_vector & drained[choice_index]) == '0));
    one_drain: assert property (@(posedge clock) disable iff (!reset_n) (drained[choice_index] & (drained[choice_index] - 1'b1)) == '0);
  end

  // The launch decision arrives late in the cycle and only selects. The picks of the
  // three outcomes are scalars, so the wide registers wait for one select after it.
  assign outcome = {issue[1], issue[0], ~issue[0] & ~issue[1]};
  assign drain_select = ({4{outcome[0]}} & choice[0]) | ({4{outcome[1]}} & choice[1]) | ({4{outcome[2]}} & choice[2]);
  assign leaving = ({ENTRIES{outcome[0]}} & removed[0]) | ({ENTRIES{outcome[1]}} & removed[1]) | ({ENTRIES{outcome[2]}} & removed[2]);
  assign allocate_now = (outcome[0] & allocate[0]) | (outcome[1] & allocate[1]) | (outcome[2] & allocate[2]);
  assign lost_now = (outcome[0] & lost[0]) | (outcome[1] & lost[1]) | (outcome[2] & lost[2]);
  assign first_now = ({4{outcome[0]}} & first_pick[0]) | ({4{outcome[1]}} & first_pick[1]) | ({4{outcome[2]}} & first_pick[2]);
  assign second_now = ({4{outcome[0]}} & second_pick[0]) | ({4{outcome[1]}} & second_pick[1]) | ({4{outcome[2]}} & second_pick[2]);

  // a new credit takes the lowest free entry
  assign arrival_bank = arrival_node[1:0] ^ arrival_node[3:2] ^ arrival_node[5:4] ^ arrival_node[7:6] ^ arrival_node[9:8];
  assign allocated = {arrival_node, arrival_vc, 8'd1, 5'd0, arrival_bank, 4'b0001 << arrival_bank};
  assign allocated_tag = {arrival_node, arrival_vc, arrival_bank};

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      oldest <= '0;
      second <= '0;
      oldest_here <= 1'b0;
      second_here <= 1'b0;
      oldest_tag <= '0;
      aged_banks <= '0;
    end else begin
      oldest <= ({ENTRIES{first_now[0]}} & oldest) | ({ENTRIES{first_now[1]}} & second) | ({ENTRIES{first_now[2]}} & third) | ({ENTRIES{first_now[3]}} & free_first);
      second <= ({ENTRIES{second_now[1]}} & second) | ({ENTRIES{second_now[2]}} & third) | ({ENTRIES{second_now[3]}} & fourth) | ({ENTRIES{second_now[4]}} & free_first);
      oldest_here <= |first_now;
      second_here <= |second_now;
      oldest_tag <= ({$bits(tag_t){first_now[0]}} & oldest_tag) | ({$bits(tag_t){first_now[1]}} & second_tag) | ({$bits(tag_t){first_now[2]}} & third_tag) | ({$bits(tag_t){first_now[3]}} & allocated_tag);
      aged_banks <= ({4{first_now[0]}} & aged_of[0]) | ({4{first_now[1]}} & aged_of[1]) | ({4{first_now[2]}} & aged_of[2]);
    end
  end

  assign valid_next = (valid & ~leaving) | ({ENTRIES{allocate_now}} & free_first);

  for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
    gated_register #(.WIDTH($bits(entry_t))) u_entry (
      .clock       (clock),
      .reset_n     (1'b1),
      .enable      (valid[index] | claim[index]),
      .test_enable (scan_en),
      .d           (valid[index] ? updated[index] : allocated),
      .q           (entries[index])
    );
  end

  // vacant is an inverted copy of valid for the age comparisons, which load every bit
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      valid <= '0;
      vacant <= '1;
      merge_overflow <= 1'b0;
    end else begin
      valid <= valid_next;
      vacant <= ~valid_next;
      merge_overflow <= lost_now;
    end
  end

  // the oldest entries and the bank taken by age found by search, for the checks only
  for (genvar index = 0; index < ENTRIES; index++) begin : g_found
    assign oldest_found[index] = valid[index] & &(~valid | older[index]);
    assign second_found[index] = valid[index] & ~oldest_found[index] & &(~valid | oldest_found | older[index]);
  end

  always_comb begin
    aged_now = '0;
    oldest_tag_found = '0;
    for (int index = 0; index < ENTRIES; index++) begin
      aged_now = aged_now | ({4{oldest_found[index] & (entries[index].age >= 5'(AGE))}} & (4'b0001 << entries[index].bank));
      oldest_tag_found = oldest_tag_found | ({$bits(tag_t){oldest_found[index]}} & {entries[index].node, entries[index].vc, entries[index].bank});
    end
  end

  never_allocate_when_full: assert property (@(posedge clock) disable iff (!reset_n) !(allocate_now && (free_first == '0)));
  one_entry_per_credit: assert property (@(posedge clock) disable iff (!reset_n) (arrival_hit & (arrival_hit - 1'b1)) == '0);
  one_issue: assert property (@(posedge clock) disable iff (!reset_n) issue != 2'b11);
  aged_ahead: assert property (@(posedge clock) disable iff (!reset_n) aged_banks == aged_now);
  oldest_kept: assert property (@(posedge clock) disable iff (!reset_n) (oldest == oldest_found) && (second == second_found) && (vacant == ~valid) && (oldest_here == |oldest) && (second_here == |second));
  counts_found: assert property (@(posedge clock) disable iff (!reset_n) (third_here == |third) && (fourth_here == |fourth) && (third_fold == third));
  tag_kept: assert property (@(posedge clock) disable iff (!reset_n) !oldest_here || (oldest_tag == oldest_tag_found));
  launch_masks_inside: assert property (@(posedge clock) disable iff (!reset_n) ((drain_allowed[1] | drain_allowed[2]) & ~drain_allowed[0]) == 4'd0);

endmodule
