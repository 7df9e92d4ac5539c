# Verilator SAIF of one dump window, made fit for OpenSTA's read_saif
# awk -v length_ps=WINDOW -v shifts="PORT:LSB ..." -v summary=FILE -f scripts/saif_window.awk SAIF

BEGIN {
  count = split(shifts, pairs, " ")
  for (i = 1; i <= count; i++) {
    split(pairs[i], pair, ":")
    lsb[pair[1]] = pair[2]
  }
  dut = "power_dump/bench/dut"
}

/^\(TIMESCALE / && $2 != "1ps)" {
  print "saif_window: timescale " $2 " is not 1ps" > "/dev/stderr"
  failed = 1
  exit 1
}

# Verilator gives the time since zero, not since the dump opened.
/^\(DURATION / {
  $0 = "(DURATION " length_ps ")"
  durations++
}

{
  text = $0
  gsub(/\\./, "", text)
  opens = gsub(/\(/, "", text)
  closes = gsub(/\)/, "", text)

  # Only the dump module's scope is kept: OpenSTA stops at the packages
  # that Verilator puts beside it.
  if ($0 ~ /^ *\(INSTANCE /) {
    if (depth == 1) keep = ($2 == "power_dump")
    levels++
    level_depth[levels] = depth
    level_name[levels] = $2
  }
  scope = ""
  for (i = 1; i <= levels; i++) scope = scope (i > 1 ? "/" : "") level_name[i]

  # Verilator scores a net that is high when the dump opens as one
  # transition, and numbers the bits of a port such as [51:6] from 0.
  if (index($0, "(T1 " length_ps ")") && $0 ~ /\(TC 1\)\)$/) sub(/\(TC 1\)\)$/, "(TC 0))")
  if (scope == dut && match($0, /^ *\([A-Za-z0-9_]+\\\[[0-9]+\\\] /)) {
    entry = substr($0, RSTART, RLENGTH)
    rest = substr($0, RSTART + RLENGTH)
    lead = entry
    sub(/\(.*/, "", lead)
    name = entry
    sub(/^ *\(/, "", name)
    sub(/\\\[.*/, "", name)
    bit = entry
    sub(/^[^[]*\[/, "", bit)
    sub(/\\.*/, "", bit)
    if (name in lsb) $0 = lead "(" name "\\[" (bit + lsb[name]) "\\] " rest
  }

  # entries of the dut, those that toggle, and the transitions of core_clk
  if (index(scope "/", dut "/") == 1 && match($0, /\(TC [0-9]+\)\)$/)) {
    toggles = substr($0, RSTART + 4, RLENGTH - 6) + 0
    entries++
    if (toggles > 0) toggling++
    if (scope == dut && $0 ~ /^ *\(core_clk /) clock_toggles = toggles
  }

  if (depth < 1 || (depth == 1 && levels == 0) || keep) print
  depth += opens - closes
  while (levels > 0 && depth <= level_depth[levels]) levels--
}

END {
  if (failed) exit 1
  if (durations != 1 || entries == 0) {
    print "saif_window: no duration or no " dut " scope in the file" > "/dev/stderr"
    exit 1
  }
  printf "entries %d toggling %d core_clk %d\n", entries, toggling, clock_toggles > summary
}
