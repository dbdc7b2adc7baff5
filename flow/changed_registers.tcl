yosys -import
source flow/settings.tcl

# Both versions are elaborated alike, and every register is turned into an
# input (its output) and an output (its next state), so that the proof
# compares next-state functions over the same register values.
foreach side {gold gate} {
  foreach lib [concat [cell_libraries ss] [macro_libraries]] {
    read_liberty -lib $lib
  }
  read_slang -j $threads --top $design -G LANES_PER_PASS=$::env(LANES_PER_PASS) --keep-hierarchy \
    --ignore-assertions {*}$::env(SOURCES_[string toupper $side])
  hierarchy -top $design
  yosys proc
  memory
  async2sync
  flatten
  opt_clean
  expose -evert-dff t:$*dff* t:$*dffe*
  opt_clean
  yosys rename $design $side
  design -stash $side
}
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate

equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple
tee -o $build_dir/changed_registers.txt equiv_status
