// A tag leaves and is issued again only after its DA, SA and VLAN answers have returned, and
// every answer finds its tag waiting for it. Results alone miss a stray answer whose entry is
// rewritten by the right one before it reaches the head.
module fe_tag_check
  import fe_pkg::*;
(
  input logic                     clk,
  input logic                     rst_n,
  input logic                     issue_valid,
  input logic [TAG_W-1:0]         issue_tag,
  input logic                     issue_da_group,
  input logic [3:0]               xrsp_valid,
  input logic [3:0]               xrsp_kind,
  input logic [4*TAG_W-1:0]       xrsp_tag,
  input logic [3:0]               vrsp_valid,
  input logic [4*TAG_W-1:0]       vrsp_tag,
  input logic                     head_pop,
  input logic [TAG_W-1:0]         head_pointer
);

  bit in_use[REORDER_DEPTH];
  bit wants_da[REORDER_DEPTH];
  bit wants_sa[REORDER_DEPTH];
  bit wants_vlan[REORDER_DEPTH];
  bit reset_seen = 0;

  function automatic bit known_tag(logic [TAG_W-1:0] tag, string what);
    if ($isunknown(tag) || int'(tag) >= REORDER_DEPTH) begin
      fe_tb.fail($sformatf("%m: %s with tag %0d, outside the window of %0d", what, tag, REORDER_DEPTH));
      return 0;
    end
    return 1;
  endfunction

  always @(posedge clk or negedge rst_n) begin
    logic [TAG_W-1:0] tag;
    if (rst_n !== 1'b1) begin
      // armed by a slice reset within the top's core reset, since a random start can hold a slice
      // in reset while the crossbar's answer registers keep random values
      if (rst_n === 1'b0 && fe_tb.dut.core_rst_n === 1'b0) reset_seen = 1;
      foreach (in_use[t]) begin
        in_use[t] = 0;
        wants_da[t] = 0;
        wants_sa[t] = 0;
        wants_vlan[t] = 0;
      end
    end else if (reset_seen) begin

      // answers
      for (int b = 0; b < 4; b++) begin
        tag = xrsp_tag[TAG_W*b +: TAG_W];
        if (xrsp_valid[b] !== 1'b0 && known_tag(tag, $sformatf("bank %0d answer", b))) begin
          if (xrsp_kind[b] === 1'b1) begin
            if (!in_use[tag] || !wants_sa[tag]) fe_tb.fail($sformatf("%m: SA answer for tag %0d, which waits for none", tag));
            wants_sa[tag] = 0;
          end else begin
            if (!in_use[tag] || !wants_da[tag]) fe_tb.fail($sformatf("%m: DA answer for tag %0d, which waits for none", tag));
            wants_da[tag] = 0;
          end
        end
        tag = vrsp_tag[TAG_W*b +: TAG_W];
        if (vrsp_valid[b] !== 1'b0 && known_tag(tag, $sformatf("VLAN answer on lane %0d", b))) begin
          if (!in_use[tag] || !wants_vlan[tag]) fe_tb.fail($sformatf("%m: VLAN answer for tag %0d, which waits for none", tag));
          wants_vlan[tag] = 0;
        end
      end

      // result leaves
      if (head_pop !== 1'b0 && known_tag(head_pointer, "result")) begin
        tag = head_pointer;
        if (!in_use[tag] || wants_da[tag] || wants_sa[tag] || wants_vlan[tag])
          fe_tb.fail($sformatf("%m: tag %0d left with answers outstanding (in use %0d, DA %0d, SA %0d, VLAN %0d)",
                               tag, in_use[tag], wants_da[tag], wants_sa[tag], wants_vlan[tag]));
        in_use[tag] = 0;
      end

      // tag issued again
      if (issue_valid !== 1'b0 && known_tag(issue_tag, "lookup")) begin
        tag = issue_tag;
        if (in_use[tag]) fe_tb.fail($sformatf("%m: tag %0d issued again before its result left", tag));
        in_use[tag] = 1;
        wants_da[tag] = issue_da_group !== 1'b1;
        wants_sa[tag] = 1;
        wants_vlan[tag] = 1;
      end
    end
  end

endmodule

bind fe_window fe_tag_check u_tag_check (.*);
