# Port groups of the bank

# The scan enable is held at 0 in the functional mode, so it joins the scan
# group only in scan shift. The clock belongs to no group.
proc bank_port_groups { mode } {
  set groups [dict create \
    request {req_valid req_op* req_bucket* req_way* req_key*} \
    write_data {req_wdata*} \
    response {rsp_*} \
    reset {rst_n} \
    scan {scan_in* scan_out*}]
  if { $mode eq "shift" } {
    dict lappend groups scan scan_en
  }
  return $groups
}

proc bank_port_group { groups port } {
  dict for {group patterns} $groups {
    foreach pattern $patterns {
      if { [string match $pattern $port] } {
        return $group
      }
    }
  }
  return ""
}

# Every port but the clock, and the scan enable in the functional mode, must
# fall into a group, so that a port added to the bank is never left untimed.
proc ungrouped_ports { groups mode ports } {
  set left {}
  foreach port $ports {
    if { $port eq "clk" || ($mode eq "func" && $port eq "scan_en") } {
      continue
    }
    if { [bank_port_group $groups $port] eq "" } {
      lappend left $port
    }
  }
  return $left
}
