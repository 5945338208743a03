# ---------------------------------------------------------------------------
# views.mk  laypnr sessions of the hand-off views
# ---------------------------------------------------------------------------

VIEWS_THREADS ?= 2

# Each session stops on anything that is dropped or guessed. LPN-0006 may
# pass. It names the exceptions with -to that the timing model leaves out,
# and those all end on registers inside the block (synchronizer stages and
# the core clock's registers), so no port arc depends on them.
VIEWS_ALLOW := LPN-0006

# Sourced by scripts/views/block_ports.tcl and budget_ports.tcl before their
# second port table, which times a gate's inputs one by one as OpenSTA does.
VIEWS_SINGLE_TCL := tools/views_single.tcl

# $(1) script in scripts/views, $(2) name of its log and run record
VIEWS_SESSION = laypnr -threads $(VIEWS_THREADS) -no_splash -exit \
  --run-record $(VIEWS_WORK)/$(2).record --no-guess --allow $(VIEWS_ALLOW) scripts/views/$(1).tcl
