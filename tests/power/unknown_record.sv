// Record of the signals that were seen unknown, with how often and when, for the four-state benches.
`timescale 1ns/1ps

package unknown_record;

  int unsigned samples [string];
  int unsigned unknown [string];
  realtime     first [string];
  realtime     last [string];
  string       order [$];

  function automatic void note(string name, bit is_unknown);
    if (!samples.exists(name)) begin
      samples[name] = 0;
      unknown[name] = 0;
      order.push_back(name);
    end
    samples[name]++;
    if (is_unknown) begin
      if (unknown[name] == 0) begin
        first[name] = $realtime;
      end
      unknown[name]++;
      last[name] = $realtime;
    end
  endfunction

  // Prints every signal that was unknown, at most limit of them, and returns their count.
  function automatic int unsigned report(string title, int unsigned limit = 24);
    int unsigned found;
    found = 0;
    foreach (order[i]) begin
      if (unknown[order[i]] != 0) begin
        found++;
        if (found <= limit) begin
          $display("%s: %s unknown in %0d of %0d samples, from %0.1f to %0.1f ns", title, order[i],
                   unknown[order[i]], samples[order[i]], first[order[i]], last[order[i]]);
        end
      end
    end
    if (found > limit) begin
      $display("%s: %0d signals unknown in all", title, found);
    end
    return found;
  endfunction

  function automatic int unsigned watched();
    return order.size();
  endfunction

endpackage
