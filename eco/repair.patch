diff --git a/rtl/upe.sv b/rtl/upe.sv
index b136df7..5ffdb19 100644
--- a/rtl/upe.sv
+++ b/rtl/upe.sv
@@ -152,6 +152,8 @@ module upe #(
   logic [2:0]    in_claim_entry;
   logic          in_free_valid;
   logic [2:0]    in_free_entry;
+  logic          in_resend_valid;
+  logic [2:0]    in_resend_entry;
 
   logic          rsp_valid;
   logic [95:0]   rsp_header;
@@ -510,6 +512,8 @@ module upe #(
     .in_claim_entry        (in_claim_entry),
     .in_free_valid         (in_free_valid),
     .in_free_entry         (in_free_entry),
+    .in_resend_valid       (in_resend_valid),
+    .in_resend_entry       (in_resend_entry),
     .out_dec_valid         (out_dec_valid),
     .out_dec_forward       (out_dec_forward),
     .out_dec_stream        (out_dec_stream),
@@ -653,6 +657,8 @@ module upe #(
     .in_claim_entry    (in_claim_entry),
     .in_free_valid     (in_free_valid),
     .in_free_entry     (in_free_entry),
+    .in_resend_valid   (in_resend_valid),
+    .in_resend_entry   (in_resend_entry),
     .read_start_valid  (read_start_valid),
     .read_start_entry  (read_start_entry),
     .read_rewind_valid (read_rewind_valid),
diff --git a/rtl/upe_inp.sv b/rtl/upe_inp.sv
index 1df0eb6..0397fcf 100644
--- a/rtl/upe_inp.sv
+++ b/rtl/upe_inp.sv
@@ -20,6 +20,8 @@ module upe_inp (
   input  logic [2:0]   in_claim_entry,
   input  logic         in_free_valid,
   input  logic [2:0]   in_free_entry,
+  input  logic         in_resend_valid,
+  input  logic [2:0]   in_resend_entry,
 
   input  logic         read_start_valid,
   input  logic [2:0]   read_start_entry,
@@ -72,6 +74,7 @@ module upe_inp (
   logic [31:0]        entry_crc    [ENTRIES];
   logic [ENTRIES-1:0] entry_free_pending;
   logic [ENTRIES-1:0] entry_reading;
+  logic [ENTRIES-1:0] entry_queued;
   logic [ENTRIES-1:0] entry_complete;
   logic [ENTRIES-1:0] entry_is_free;
   logic [ENTRIES-1:0] entry_free_next;
@@ -444,7 +447,7 @@ module upe_inp (
   always_comb begin
     for (int entry = 0; entry < ENTRIES; entry++) begin
       entry_free_next[entry] = entry_is_free[entry] && !(beat_start && free_choice == 3'(entry));
-      if (entry_state[entry] == ENTRY_SENT && !entry_reading[entry]) begin
+      if (entry_state[entry] == ENTRY_SENT && !entry_reading[entry] && !entry_queued[entry]) begin
         if (entry_free_pending[entry] || (in_free_valid && in_free_entry == 3'(entry))) begin
           entry_free_next[entry] = 1'b1;
         end
@@ -622,6 +625,32 @@ module upe_inp (
     command_rewind_index <= read_rewind_index;
   end
 
+  // DATA HEADERS IN THE RESPONSE QUEUE
+  // An acknowledged entry is kept while a DPH of it still waits in the
+  // response queue, since that DPH starts its read only at the head. A
+  // resend queued before the acknowledgment would otherwise read the next
+  // chunk stored in the entry.
+  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_queued
+    logic [4:0] headers;
+    logic       header_queued;
+    logic       header_started;
+
+    assign header_queued  = (in_claim_valid && in_claim_entry == 3'(entry)) ||
+                            (in_resend_valid && in_resend_entry == 3'(entry));
+    assign header_started = command_start && command_entry == 3'(entry);
+
+    always_ff @(posedge clk or negedge rst_n) begin
+      if (!rst_n) begin
+        headers <= 5'd0;
+      end
+      else begin
+        headers <= headers + 5'(header_queued) - 5'(header_started);
+      end
+    end
+
+    assign entry_queued[entry] = headers != 5'd0;
+  end
+
   // READER
   // Up to two packets are open, one slot for each tag. The transmitter takes
   // beats in order and asks for a rewind when it cannot take the one it
diff --git a/rtl/upe_sched.sv b/rtl/upe_sched.sv
index 6e9b435..2255d0c 100644
--- a/rtl/upe_sched.sv
+++ b/rtl/upe_sched.sv
@@ -96,6 +96,8 @@ module upe_sched
   output logic [2:0]            in_claim_entry,
   output logic                  in_free_valid,
   output logic [2:0]            in_free_entry,
+  output logic                  in_resend_valid,
+  output logic [2:0]            in_resend_entry,
 
   // OUT DECISIONS
   output logic                  out_dec_valid,
@@ -518,11 +520,13 @@ module upe_sched
       out_dec_valid  <= 1'b0;
       in_claim_valid <= 1'b0;
       in_free_valid  <= 1'b0;
+      in_resend_valid <= 1'b0;
     end
     else begin
       out_dec_valid  <= r_valid && r_dph;
       in_claim_valid <= is_in && in_send;
       in_free_valid  <= is_in && in_ack;
+      in_resend_valid <= is_in && in_resend;
     end
   end
 
@@ -533,6 +537,7 @@ module upe_sched
     out_dec_tag     <= local_slot;
     in_claim_entry  <= packet_entry;
     in_free_entry   <= slot_packet_match;
+    in_resend_entry <= slot_packet_match;
   end
 
   // CRC RESULT
@@ -599,6 +604,7 @@ module upe_sched
   logic         erdy_release;
   logic         erdy_visit;
   logic         erdy_turn;
+  logic         erdy_refilled;
   logic         priority_open;
   logic         release_take;
   logic [7:0]   recent_index [4];
@@ -695,10 +701,10 @@ module upe_sched
   assign release_ready = core_running && release_kept &&
                          entry_primed[erdy_entry] && entry_valid[erdy_entry] &&
                          !(|tag_slot_match) && erdy_allow && !erdy_conflict;
-  assign erdy_ready    = erdy_release ? release_ready :
+  assign erdy_ready    = !erdy_refilled && (erdy_release ? release_ready :
                          core_running && (tag_pipe ? st_in_primed : st_out_primed) &&
                          entry_primed[erdy_entry] && entry_valid[erdy_entry] &&
-                         tag_room && (!tag_pipe || tag_packet) && erdy_allow && !erdy_conflict;
+                         tag_room && (!tag_pipe || tag_packet) && erdy_allow && !erdy_conflict);
 
   assign tag_request        = erdy_state == ERDY_TAG;
   assign tag_index          = erdy_entry;
@@ -707,6 +713,19 @@ module upe_sched
   assign primed_clear_valid = erdy_item_valid;
   assign primed_clear_index = erdy_entry;
 
+  // REFILL DURING A VISIT
+  // A fill that lands after the tag read leaves the visit with the previous
+  // owner's tag and the new owner's bits, so the check is skipped. The new
+  // owner is visited later, from the list of recent fills or in the round.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      erdy_refilled <= 1'b0;
+    end
+    else begin
+      erdy_refilled <= (erdy_state == ERDY_WAIT) && fill_valid && (fill_index == erdy_entry);
+    end
+  end
+
   // VISIT ORDER
   assign priority_open = !(erdy_turn && (|group_any));
   assign release_take  = victim_release_valid && priority_open;
diff --git a/rtl/upe_swap.sv b/rtl/upe_swap.sv
index 3e05deb..1026223 100644
--- a/rtl/upe_swap.sv
+++ b/rtl/upe_swap.sv
@@ -138,8 +138,8 @@ module upe_swap
   // VICTIM SEARCH
   // Entries untouched since reset are used first, in order. After that the
   // search covers the valid entries outside the slots that are neither
-  // primed nor fresh. When there are none it covers the primed ones, and
-  // only then the fresh ones whose ERDY has gone, since their streams are
+  // primed nor fresh. When there are none it covers the primed ones that
+  // are not fresh, then the fresh ones, primed or not, whose streams are
   // the next to come back. The search runs over groups of 16, two cycles
   // behind, and its choice is checked again against the live bits when it
   // is used. That check feeds stage R through the victim read, so the
@@ -149,6 +149,10 @@ module upe_swap
   // reuses its victim's entry, so taking the lowest entry of a group would
   // pick the context just fetched again, and streams that come back to the
   // cache in turn would evict each other before they are served.
+  // For two cycles after a victim read the group choice still stems from
+  // the old pointer, so only an entry after the victim in its own group is
+  // taken then. Any other choice waits until the search has caught up,
+  // because it may lie behind the new pointer.
   logic [255:0] outside;
   logic [255:0] plain;
   logic         plain_any;
@@ -159,6 +163,11 @@ module upe_swap
   logic [15:0]  candidate_groups;
   logic [7:0]   search_pointer;
   logic [15:0]  search_ahead;
+  logic [7:0]   victim_next;
+  logic [15:0]  victim_ahead;
+  logic         search_moved;
+  logic [1:0]   search_settling;
+  logic         pointer_group;
   logic [3:0]   search_group;
   logic [3:0]   group_choice;
   logic [15:0]  group_bits;
@@ -182,9 +191,9 @@ module upe_swap
 
   assign outside    = entry_valid & ~entry_inslot;
   assign plain      = outside & ~entry_primed & ~entry_fresh;
-  assign owed       = outside & entry_primed;
+  assign owed       = outside & entry_primed & ~entry_fresh;
   assign candidates = outside & ~({256{plain_any}} & (entry_primed | entry_fresh)) &
-                      ~({256{!plain_any && owed_any}} & ~entry_primed);
+                      ~({256{!plain_any && owed_any}} & (~entry_primed | entry_fresh));
   assign takeable   = outside & ~entry_primed;
 
   always_ff @(posedge clk or negedge rst_n) begin
@@ -198,12 +207,19 @@ module upe_swap
     end
   end
 
+  assign victim_next = candidate_index + 8'd1;
+
   always_comb begin
     for (int position = 0; position < 16; position++) begin
       search_ahead[position] = 4'(position) >= search_pointer[3:0];
+      victim_ahead[position] = 4'(position) >= victim_next[3:0];
     end
   end
 
+  // Search settling after a victim read
+  assign search_moved  = victim_read || (search_settling != 2'd0);
+  assign pointer_group = victim_read ? (search_group == victim_next[7:4]) : (search_group == search_pointer[7:4]);
+
   always_comb begin
     group_choice = search_pointer[7:4];
     for (int step = 15; step >= 0; step--) begin
@@ -216,8 +232,8 @@ module upe_swap
       group_bits[victim_index[3:0]] = 1'b0;
     end
     group_ahead = group_bits;
-    if (search_group == search_pointer[7:4]) begin
-      group_ahead = group_bits & search_ahead;
+    if (pointer_group) begin
+      group_ahead = group_bits & (victim_read ? victim_ahead : search_ahead);
     end
     ahead_found    = |group_ahead;
     first_position = 4'd0;
@@ -236,6 +252,7 @@ module upe_swap
     if (!rst_n) begin
       candidate_groups <= 16'd0;
       search_group     <= 4'd0;
+      search_settling  <= 2'd0;
       candidate_valid  <= 1'b0;
       candidate_index  <= 8'd0;
       candidate_group_select    <= 16'd0;
@@ -250,9 +267,10 @@ module upe_swap
           candidate_groups[group] <= |candidates[16*group +: 16];
         end
       end
-      search_group <= group_choice;
+      search_group    <= group_choice;
+      search_settling <= {search_settling[0], victim_read};
       if (!candidate_hold) begin
-        candidate_valid        <= |group_bits;
+        candidate_valid        <= search_moved ? (pointer_group && ahead_found) : |group_bits;
         candidate_index        <= {search_group, ahead_found ? ahead_position : first_position};
         candidate_group_select <= 16'd1 << search_group;
         if (ahead_found) begin
@@ -319,7 +337,7 @@ module upe_swap
   // A primed entry is taken only after its ERDY has been queued and its mark
   // cleared, so the stream is never left without the ERDY that it is owed.
   // The candidate is held from the request until it is taken, because once
-  // its mark is cleared the search would rank it behind the primed entries.
+  // its mark is cleared the search could move on to another entry.
   assign victim_wanted  = (queue_count != 3'd0) && record_free_found && !use_init;
   assign candidate_hold = (victim_wanted && candidate_primed) ||
                           (candidate_pinned && (candidate_primed || candidate_ok) && !allocate);
@@ -818,7 +836,7 @@ module upe_swap
     cd_index_valid = 1'b0;
     cd_index       = 8'd0;
     for (int position = 0; position < 4; position++) begin
-      if ((3'(2'(position) - queue_head) < queue_count) && (queue_tag[position] == cd_tag)) begin
+      if ((3'(2'(2'(position) - queue_head)) < queue_count) && (queue_tag[position] == cd_tag)) begin
         cd_pending = 1'b1;
       end
     end
diff --git a/rtl/upe_tx.sv b/rtl/upe_tx.sv
index c1e2fc5..78498a5 100644
--- a/rtl/upe_tx.sv
+++ b/rtl/upe_tx.sv
@@ -44,10 +44,13 @@ module upe_tx (
   logic       header_take;
   logic       start_now;
 
+  // A header is taken only when the output register is free or leaves in
+  // this cycle, never into the skid. A forwarded ACK that becomes known
+  // while link_tx is held then still goes ahead of the queued responses.
   assign space       = ~output_skid_valid;
   assign beat_match  = read_valid & (read_tag == expect_tag) & (read_index == expect_index);
   assign beat_take   = beat_match & sending_payload & space;
-  assign header_take = rsp_valid & ~sending_payload & space;
+  assign header_take = rsp_valid & ~sending_payload & space & (~link_tx_valid | link_tx_ready);
   assign rsp_pop     = header_take;
 
   // The packet at the head of the response queue starts its buffer read
