# CI's tool calls and the reading of laypnr's gate reports

# $(call ci_netlist,LEVEL,STAGE,FILE): the netlist of build/LEVEL/STAGE.odb, scan flops included, as FILE.
# laypnr writes "module NAME (", which eqcheck/drop_ports.tcl reads only in gatesyn's form "module NAME(".
ci_netlist = mkdir -p $(dir $(3)) && printf 'read_db %s\nwrite_verilog %s\n' $(BUILD)/$(1)/$(2).odb $(3).raw > $(basename $(3)).tcl \
  && laypnr -exit -no_init -no_splash -threads $(THREADS) -log $(basename $(3)).log $(basename $(3)).tcl > /dev/null \
  && sed 's/^module $(1) (/module $(1)(/' $(3).raw > $(3) && test -s $(3) || { tail -n 20 $(basename $(3)).log; exit 1; }

# $(call ci_check,LEVEL,SCRIPT,STAGE): checks/SCRIPT.tcl on build/LEVEL/STAGE.odb
ci_check = env $(call flow_environment,$(1)) STAGE=$(3) laypnr -exit -no_init -no_splash -threads $(THREADS) checks/$(2).tcl

# $(call ci_unconstrained_gate,REPORTS): check_setup's list of unconstrained endpoints, less the scan inputs
# that are stitched after global placement. Any other endpoint, and any line that is not read, fails.
ci_unconstrained_gate = awk ' \
  FILENAME == ARGV[1] { later[$$0] = 1; next } \
  /^Warning: There are [0-9]+ unconstrained endpoints\.$$/ { stated = $$4; next } \
  /^  [^ ]+$$/ { listed++; pin = substr($$0, 3); if (!(pin in later)) { open++; if (open <= 20) print "unconstrained endpoint: " pin }; next } \
  { unread++; print "unread line: " $$0 } \
  END { \
    if (listed != stated + 0) { unread++; print "the report counts " stated + 0 " endpoints and lists " listed }; \
    print listed - open " unconstrained scan inputs wait for stitching, " open + 0 " other endpoints are unconstrained"; \
    exit (open > 0 || unread > 0) \
  }' $(1)/4_place_unstitched.txt $(1)/4_place_unconstrained.txt

# $(call ci_constraint_gate,REPORTS,MODES): any message that laypnr printed while it read a mode's SDC fails.
# An object that a constraint does not match shows there, and so does a command left with nothing to act on.
ci_constraint_gate = status=0; \
  for mode in $(2); do \
    report=$(1)/4_place_sdc_$$mode.txt; \
    if [ ! -f $$report ]; then echo "no report $$report"; status=1; \
    elif [ -s $$report ]; then echo "constraints of mode $$mode:"; sed 's/^/  /' $$report; status=1; \
    else echo "constraints of mode $$mode: every object matched"; fi; \
  done; \
  exit $$status
