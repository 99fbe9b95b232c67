// Directed cases: tracker

  function automatic bit tracker_case(string name);
    return 0;
  endfunction
