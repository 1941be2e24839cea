# ----------------------------------------------------------------------
# tools.mk: how each tool of the flow is called
# ----------------------------------------------------------------------

# Every tool run gets at most THREADS threads, pinned to the same CPUs
# from run to run. The layout tools take -exit and their script after
# these words.
THREADS ?= 8
CPUS    ?= 0-7
PINNED  := taskset -c $(CPUS)

# ----------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------

SYNTH    := $(PINNED) gatesyn
PNR      := $(PINNED) laypnr -threads $(THREADS) -no_init -no_splash
SIM      := $(PINNED) poppy
EQCHECK  := $(PINNED) eqcheck
OPENROAD := $(PINNED) openroad -threads $(THREADS) -no_init -no_splash
STA      := $(PINNED) sta -no_init -no_splash
KLAYOUT  := $(PINNED) klayout -zz

# Versions, for the content stamps of the stages that each tool runs
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null)
EQUIV_VERSION := $(shell eqcheck --version 2>/dev/null)

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

SYNTH_SCRIPT := tools/synth.tcl

# $(call synthesize,DIR,LANES): netlist DIR/$(TOP).v with its reports,
# stages for eqcheck and DIR/counts.txt
define synthesize
rm -rf $1/stages $1/$(TOP).v && mkdir -p $1
SYNTH_TOP=$(TOP) SYNTH_DIR=$1 SYNTH_LANES=$2 SYNTH_GRADE=$(SPEED_GRADE) SYNTH_THREADS=$(THREADS) \
SYNTH_FILES="$(RTL_FILES)" SYNTH_SDC=$(FUNC_SDC) SYNTH_LIBS="$(SYNTH_LIBS)" \
SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" SYNTH_RC=$(RC_TCL) \
SYNTH_SLVT_LIMIT=$(SLVT_LIMIT_PCT) SIGNOFF_HELPERS=$(SIGNOFF_HOME) \
$(SYNTH) $(SYNTH_SCRIPT) > $1/synth.log 2>&1 || { tail -30 $1/synth.log; exit 1; }
grep -E "FLOW-04[0-2]|SLVT cells|Clock gates" $1/synth.log
endef

# ----------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------

EQUIV_JOB    := tools/eqcheck/tnr.yaml.in
EQUIV_INPUTS := $(EQUIV_JOB) tools/eqcheck/drop_outputs.tcl tools/eqcheck/def_to_verilog.tcl

# $(call write_placed_netlist,DEF,NETLIST): the placed design without its
# physical cells, which have no logic and no Liberty view
define write_placed_netlist
mkdir -p $(dir $2)
PLACED_DEF=$1 PLACED_NETLIST=$2 $(OPENROAD) -exit tools/eqcheck/def_to_verilog.tcl \
    > $(basename $2).log 2>&1 || { tail -20 $(basename $2).log; exit 1; }
endef

# eqcheck refuses inputs in its working folder and paths through a
# symbolic link, so it runs in the real folder with its inputs in in/.
# $(call prove_equivalence,DIR,NETLIST,STAGES,LANES)
define prove_equivalence
rm -rf $1/in && mkdir -p $1/in
$(SYNTH) ref --top $(TOP) $(addprefix --lib ,$(SLOW_LIBS)) -G LANES=$4 $(if $(filter-out 0,$(SPEED_GRADE)),-G SPEED_GRADE=$(SPEED_GRADE)) \
    --hierarchical --remove-port scan_out --findings $1/in/ref.found \
    -o $1/in/ref.v $(RTL_FILES) > $1/ref.log 2>&1 || { tail -30 $1/ref.log; exit 1; }
tclsh tools/eqcheck/drop_outputs.tcl $(TOP) $2 $1/in/net.v scan_out
cp -r $3 $1/in/stages
sed -e 's|@TOP@|$(TOP)|g' \
    -e "s|@LIBERTY@|$(foreach lib,$(SLOW_LIBS),'$(lib)',)|; s|,\]|]|" \
    -e 's|@THREADS@|$(THREADS)|' $(EQUIV_JOB) > $1/job.yaml
$(call check_job_keys,$1/job.yaml,$3/hints.lec)
cd $1; status=0; $(EQCHECK) --config job.yaml > eqcheck.out 2>&1 || status=$$?; \
    grep "Verdict" eqcheck.out || tail -20 eqcheck.out; exit $$status
endef

# The hints name the job keys that the synthesis settings call for, such
# as clock_gates: as_enables once gates are inferred, and the proof stops
# when the job lacks one.
# $(call check_job_keys,JOB,HINTS)
define check_job_keys
awk 'FNR == NR { job[$$0] = 1; next } \
     sub(/^# the job needs /, "") && !($$0 in job) { print "eqcheck job: the hints need \"" $$0 "\""; missing = 1 } \
     END { exit missing }' $1 $2
endef

# $(call equivalence_verdict,DIR): the verdict line of the last proof
equivalence_verdict = grep "Verdict" $1/eqcheck.out

# ----------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------

# $(call simulate,LOG,TOP,CELLS,SOURCES,INCLUDES): four-state run of TOP,
# compiled and run in one call with the defines of SIM_DEFINES, non-zero
# on $error. CELLS are library
# models, read without their specify blocks. Runs keep their compiled
# work in a cache folder beside the log.
simulate = $(SIM) sim --top $2 --timescale 1ns/1ps --threads 1 --cache $$(dirname $1)/cache $(addprefix -D ,$(SIM_DEFINES)) $(addprefix -v ,$3) $(if $(strip $3),-nospecify) $(addprefix -I ,$5) $4 > $1 2>&1

# $(call random_start,SEED): options of a run in which every instance of
# the top starts in two states from a state drawn from SEED, while the
# bench stays in four
random_start = --two-state=random:$1 --two-state-module $(TOP)
