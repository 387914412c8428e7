// Test programs, written into the image that the AXI memory serves
package ifu_tb_programs;

  import ifu_model_pkg::*;

  // Loop kernel: a call, a folded inner loop and a body, closed by a jump.
  // Every taken branch ends its group, so each fold costs no instruction.
  function automatic logic [31:0] kernel(ifu_program p, logic [31:0] base, int loop_count, int body_groups,
                                         bit with_call);
    logic [31:0] loop_top;
    logic [31:0] function_top;
    function_top = base + 32'h200;
    p.org(base);
    p.alu(3);
    if (with_call)
      p.call(function_top);
    else
      p.alu(1);
    loop_top = p.here();
    p.alu(3);
    p.cond(loop_top, OUTCOME_LOOP, loop_count);
    p.alu(body_groups * 4 - 1);
    p.jump(base);
    p.org(function_top);
    p.alu(7);
    p.ret();
    return base;
  endfunction

  // Predictable control flow alone: a call and its return, a jump, and a
  // backward branch that is always taken. Once trained, every branch folds.
  function automatic logic [31:0] sustained(ifu_program p, logic [31:0] base);
    logic [31:0] function_top;
    logic [31:0] tail;
    function_top = base + 32'h200;
    tail = base + 32'h40;
    p.org(base);
    p.alu(3);
    p.call(function_top);
    p.alu(7);
    p.jump(tail);
    p.org(tail);
    p.alu(7);
    p.cond(base, OUTCOME_ALWAYS);
    p.org(function_top);
    p.alu(3);
    p.ret();
    return base;
  endfunction

  // straight code closed by one jump back
  function automatic logic [31:0] straight(ifu_program p, logic [31:0] base, int groups);
    p.org(base);
    p.alu(groups * 4 - 1);
    p.jump(base);
    return base;
  endfunction

  // one-group loop of hits: three instructions and a folded jump
  function automatic logic [31:0] spin(ifu_program p, logic [31:0] base);
    p.org(base);
    p.alu(3);
    p.jump(base);
    return base;
  endfunction

  // Blocks one stride apart fall into the same sets, so that more lines
  // compete for a set than it has ways and every pass refills.
  function automatic logic [31:0] thrash(ifu_program p, logic [31:0] base, int blocks, logic [31:0] stride,
                                         int groups, int taken_percent);
    logic [31:0] block;
    logic [31:0] skip;
    for (int b = 0; b < blocks; b++) begin
      block = base + stride * b;
      p.org(block);
      for (int g = 0; g < groups - 1; g++) begin
        if (g % 3 == 1) begin
          skip = p.here() + 32'd12;
          p.alu(1);
          p.cond(skip, OUTCOME_RANDOM, taken_percent);
          p.alu(2);
        end else
          p.alu(4);
      end
      p.alu(3);
      p.jump(b == blocks - 1 ? base : block + stride);
    end
    return base;
  endfunction

  // calls nested deeper than the return stack
  function automatic logic [31:0] nested(ifu_program p, logic [31:0] base, int depth);
    logic [31:0] callee;
    p.org(base);
    p.alu(3);
    p.call(base + 32'h100);
    p.alu(3);
    p.jump(base);
    for (int level = 0; level < depth; level++) begin
      callee = base + 32'h100 + 32'h20 * level;
      p.org(callee);
      p.alu(3);
      if (level < depth - 1)
        p.call(callee + 32'h20);
      else
        p.alu(1);
      p.alu(3);
      p.ret();
    end
    return base;
  endfunction

  // a loop around one call
  function automatic logic [31:0] call_loop(ifu_program p, logic [31:0] base, logic [31:0] callee);
    p.org(base);
    p.alu(3);
    p.call(callee);
    p.alu(3);
    p.jump(base);
    return base;
  endfunction

  // Calls nested to a given depth that end in a spin at the deepest level.
  // Each level returns to its own address, so a return that pops a wrong
  // stack entry is always mispredicted.
  function automatic logic [31:0] call_chain(ifu_program p, logic [31:0] base, int depth);
    logic [31:0] level_at;
    p.org(base);
    p.alu(3);
    p.call(base + 32'h40);
    p.alu(3);
    p.jump(base + 32'h20);
    void'(spin(p, base + 32'h20));
    for (int level = 0; level < depth; level++) begin
      level_at = base + 32'h40 + 32'h20 * level;
      p.org(level_at);
      p.alu(3);
      if (level < depth - 1)
        p.call(level_at + 32'h20);
      else
        p.jump(level_at);
      p.alu(3);
      p.ret();
    end
    p.org(base + 32'h40 + 32'h20 * depth);
    p.alu(3);
    p.ret();
    return base;
  endfunction

  // Calls to a random depth: every level calls the next one unless its
  // branch skips the call, so the return stack is left at every depth.
  function automatic logic [31:0] recursion(ifu_program p, logic [31:0] base, int depth, int skip_percent);
    logic [31:0] level_at;
    p.org(base);
    p.alu(3);
    p.call(base + 32'h40);
    p.alu(3);
    p.jump(base);
    for (int level = 0; level < depth; level++) begin
      level_at = base + 32'h40 + 32'h20 * level;
      p.org(level_at);
      p.alu(1);
      if (level < depth - 1) begin
        p.cond(level_at + 32'hc, OUTCOME_RANDOM, skip_percent);
        p.call(level_at + 32'h20);
      end else
        p.alu(2);
      p.alu(1);
      p.ret();
    end
    return base;
  endfunction

  // A line of seven instructions that jumps to the next line of a tour
  function automatic void tour_stop(ifu_program p, logic [31:0] line, logic [31:0] next);
    p.org(line);
    p.alu(7);
    p.jump(next);
  endfunction

  // A chain of jumps, one per line, each in slot 0 and aimed at the next
  // line's slot 0, then one instruction and a jump back. Once the jumps
  // fold, a lap is jumps + 1 records and a single instruction.
  function automatic logic [31:0] record_chain(ifu_program p, logic [31:0] base, int jumps);
    for (int j = 0; j < jumps; j++) begin
      p.org(base + 32'h20 * j);
      p.jump(base + 32'h20 * (j + 1));
    end
    p.org(base + 32'h20 * jumps);
    p.alu(1);
    p.jump(base);
    return base;
  endfunction

  // Folded branches back to back: jump to jump, taken branch to call, a
  // callee that starts with a branch and ends in a return.
  function automatic logic [31:0] chains(ifu_program p, logic [31:0] base);
    p.org(base);
    p.alu(3);
    p.jump(base + 32'h40);
    p.org(base + 32'h40);
    p.jump(base + 32'h80);
    p.org(base + 32'h80);
    p.cond(base + 32'hc0, OUTCOME_ALWAYS);
    p.org(base + 32'hc0);
    p.call(base + 32'h100);
    p.alu(3);
    p.jump(base + 32'h140);
    p.org(base + 32'h100);
    p.cond(base + 32'h120, OUTCOME_ALWAYS);
    p.org(base + 32'h120);
    p.ret();
    p.org(base + 32'h140);
    p.alu(3);
    p.jump(base);
    return base;
  endfunction

  // Every group ends in a folded jump and the next starts with a branch
  // that is not taken, so each waiting record meets a branch.
  function automatic logic [31:0] waiting_records(ifu_program p, logic [31:0] base, int groups);
    logic [31:0] group;
    for (int g = 0; g < groups; g++) begin
      group = base + 32'h20 * g;
      p.org(group);
      p.cond(group + 32'h8, OUTCOME_NEVER);
      p.alu(2);
      p.jump(g == groups - 1 ? base : group + 32'h20);
    end
    return base;
  endfunction

  // A folded return lands on a conditional branch
  function automatic logic [31:0] return_to_branch(ifu_program p, logic [31:0] base);
    p.org(base);
    p.alu(3);
    p.call(base + 32'h80);
    p.cond(base + 32'h20, OUTCOME_PATTERN, 32'b0110, 4);
    p.alu(3);
    p.org(base + 32'h20);
    p.alu(3);
    p.jump(base);
    p.org(base + 32'h80);
    p.alu(3);
    p.ret();
    return base;
  endfunction

  // Random structured code: runs, forward branches, loops, calls and
  // indirect jumps, closed by a jump back to the start.
  function automatic logic [31:0] random_code(ifu_program p, logic [31:0] base, logic [31:0] functions,
                                              int blocks);
    logic [31:0] function_top[4];
    logic [31:0] top;
    logic [31:0] after;
    int choice;
    for (int f = 0; f < 4; f++) begin
      function_top[f] = functions + 32'h40 * f;
      p.org(function_top[f]);
      p.alu($urandom_range(0, 5));
      if ($urandom_range(0, 1) == 1) begin
        after = p.here() + 32'd8;
        p.cond(after, OUTCOME_RANDOM, $urandom_range(10, 90));
        p.alu(1);
      end
      p.ret();
    end
    p.org(base);
    for (int b = 0; b < blocks; b++) begin
      choice = $urandom_range(0, 9);
      case (choice)
        0, 1: p.alu($urandom_range(1, 9));
        2: begin
          after = p.here() + 32'd4 * $urandom_range(2, 6);
          p.cond(after, OUTCOME_RANDOM, $urandom_range(0, 100));
          while (p.here() < after)
            p.alu(1);
        end
        3: begin
          top = p.here();
          p.alu($urandom_range(0, 6));
          p.cond(top, OUTCOME_LOOP, $urandom_range(2, 9));
        end
        4: p.call(function_top[$urandom_range(0, 3)]);
        5: p.indirect_jump(function_top[$urandom_range(0, 3)], 1);
        6: begin
          after = p.here() + 32'd4 * $urandom_range(2, 9);
          p.jump(after);
          while (p.here() < after)
            p.alu(1);
        end
        7: begin
          after = p.here() + 32'd4 * $urandom_range(1, 5);
          p.indirect_jump(after, 0);
          while (p.here() < after)
            p.alu(1);
        end
        8: begin
          p.cond(p.here() + 32'd4, OUTCOME_RANDOM, 50);
          p.cond(p.here() + 32'd8, OUTCOME_RANDOM, 50);
          p.alu(1);
        end
        default: p.pad_to_slot($urandom_range(0, 3));
      endcase
    end
    p.jump(base);
    if (p.here() > functions)
      $fatal(1, "random code at %h runs into its functions", base);
    return base;
  endfunction

endpackage
