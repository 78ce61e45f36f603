# Standard cells and SLVT cells of a block, as the Vt limit counts them
# Macros, fill, decap, antenna and tap cells are left out; ties, spares and clock cells count.
proc slvt_count {block} {
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP}} {
      continue
    }
    if {[string match "FILLER*" $name] || [string match "DECAP*" $name]} {
      continue
    }
    incr cells
    if {[string match "*_ASAP7_75t_SL" $name]} {
      incr slvt
    }
  }
  return [list $cells $slvt]
}
