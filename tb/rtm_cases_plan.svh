// Directed cases: plan

  function automatic bit plan_case(string name);
    return 0;
  endfunction
