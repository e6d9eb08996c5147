// Modes change every few hundred samples: no stalls, single-cycle gaps,
// mostly stalled, and rare long stalls.
function automatic int stall_cycles(input int mode);
  case (mode)
    0:       return 0;
    1:       return ($urandom_range(0, 1) == 0) ? 0 : 1;
    2:       return $urandom_range(0, 6);
    default: return ($urandom_range(0, 40) == 0) ? $urandom_range(20, 300) : 0;
  endcase
endfunction
