# The derivatives: their bench, from the locked testbench and a patch for each
