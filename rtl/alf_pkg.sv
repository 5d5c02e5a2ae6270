// Block buffer layout shared by the input buffer and the difference generator.
package alf_pkg;

  // Row y of the 10x10 window keeps columns row_first(y) to 9 - row_first(y),
  // the samples that some 7x7 diamond of the block reaches.
  function automatic int row_first(int y);
    int first;
    first = 0;
    if (3 - y > first)
      first = 3 - y;
    if (y - 6 > first)
      first = y - 6;
    return first;
  endfunction

  function automatic int window_slot(int y, int x);
    int slot;
    slot = 0;
    for (int i = 0; i < y; i++)
      slot += 10 - 2 * row_first(i);
    return slot + x - row_first(y);
  endfunction

  localparam int WINDOW_SLOTS = window_slot(9, 9 - row_first(9)) + 1;

endpackage
