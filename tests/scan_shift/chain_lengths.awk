# chain lengths of a chain file as a SystemVerilog constant, one line per chain:
# chain INDEX length N FIRST_FLOP LAST_FLOP
$1 == "chain" && $3 == "length" && $2 ~ /^[0-7]$/ && $4 ~ /^[0-9]+$/ && $4 > 0 { length_of[$2] = $4; count++ }
END {
  if (count != 8) exit 1
  for (chain = 0; chain < 8; chain++) if (!(chain in length_of)) exit 1
  printf "localparam int CHAIN_LENGTH [8] = %c{", 39
  for (chain = 0; chain < 8; chain++) printf "%s%d", (chain ? ", " : ""), length_of[chain]
  print "};"
}
