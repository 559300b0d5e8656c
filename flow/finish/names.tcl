# Names of a finished level that its netlist and SPEF can carry

# Rename, in the loaded block, every net that shares its name with an instance, and every net or
# instance whose name holds a hierarchy divider but does not start with a module instance of the top.
# A Verilog module cannot declare a wire and an instance of one name, and SPEF's instance:pin and
# net:node forms cannot tell them apart when read back; a divider in a flat name sends a reader to a
# hierarchy that is not there. Each new name ends in _n, _n2, ... until it is free.
# Returns the counts {shared_with_instance flat_divider_nets flat_divider_instances}.
proc separate_names {} {
  set block [ord::get_db_block]
  set top [$block getTopModule]
  set shared 0
  set divider_nets 0
  set divider_insts 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[flat_divider_name $top $name]} {
      $inst rename [free_name $block inst [flat_name $name]]
      incr divider_insts
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {[flat_divider_name $top $name]} {
      $net rename [free_name $block net [flat_name $name]]
      incr divider_nets
    } elseif {[$block findInst $name] ne "NULL"} {
      $net rename [free_name $block net ${name}_n]
      incr shared
    }
  }
  return [list $shared $divider_nets $divider_insts]
}

# True when a name holds an unescaped divider and its part ahead of it is not a module instance of the
# top (an escaped divider, \/, is part of a flat name)
proc flat_divider_name {top name} {
  if {![regexp {^((?:[^/\\]|\\.)*)/} $name -> first]} {
    return 0
  }
  return [expr {[$top findModInst $first] eq "NULL"}]
}

# A flat name: dividers, escapes and brackets become underscores
proc flat_name {name} {
  return [string map {/ _ \\ {} [ _ ] _ . _} $name]
}

# The first of name, name2, name3, ... that no net (or instance) of the block holds, and that no
# instance (or net) holds either
proc free_name {block kind name} {
  set candidate $name
  set index 1
  while {[$block findNet $candidate] ne "NULL" || [$block findInst $candidate] ne "NULL"} {
    set candidate $name[incr index]
  }
  return $candidate
}
