#!/bin/bash
# Scan shift simulation of a netlist through every chain: tests/scan_shift.sh NETLIST CHAINS_FILE
set -euo pipefail
cd "$(dirname "$0")/.."

if [ $# -ne 2 ]; then
  echo "usage: tests/scan_shift.sh NETLIST CHAINS_FILE" >&2
  exit 2
fi
netlist=$(realpath "$1")
chains=$(realpath "$2")
build=${SCAN_BUILD:-build/scan_shift}
for file in "$netlist" "$chains"; do
  if [ ! -s "$file" ]; then
    echo "SCAN SHIFT FAIL: $file is missing or empty"
    exit 1
  fi
done
mkdir -p "$build"

# cell models from the kit
# Yosys reads the function of every cell from the typical Liberty. The clock gates are described by a
# state table, which Yosys skips, so they come from tb/models instead.
lib_dir=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/lib/NLDM
script=""
for vt in LVT RVT SLVT; do
  for group in AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz \
               OA_${vt}_TT_nldm_211120.lib.gz SIMPLE_${vt}_TT_nldm_211120.lib.gz SEQ_${vt}_TT_nldm_220123.lib; do
    script+="read_liberty -ignore_miss_func $lib_dir/asap7sc7p5t_$group; "
  done
done
library=$build/asap7_tt.v
if ! yosys -q -l "$build/yosys.log" -p "$script write_verilog -noattr $library" > /dev/null; then
  tail -n 5 "$build/yosys.log"
  echo "SCAN SHIFT FAIL: cell models"
  exit 1
fi

# models and chain table
if ! python3 - "$netlist" "$chains" "$library" "$build" tb/models/*.v <<'EOF'
import re
import sys
from collections import Counter, defaultdict

netlist_file, chains_file, library_file, build = sys.argv[1:5]
own_files = sys.argv[5:]

def plain(name):
    return re.sub(r'\\(.)', r'\1', name.strip())

def modules_of(text):
    return {m.group(1): m.group(0) for m in re.finditer(r'^module\s+(\w+).*?^endmodule\s*$', text, re.M | re.S)}

def directions_of(text):
    directions = defaultdict(dict)
    for name, body in modules_of(text).items():
        for kind, pin in re.findall(r'\b(input|output)\b(?:\s+(?:reg|wire|logic))?(?:\s*\[[^\]]*\])?\s+(\w+)', body):
            directions[name][pin] = kind
    return directions

library = modules_of(open(library_file).read())
own = {}
for path in own_files:
    for name in modules_of(open(path).read()):
        own[name] = path

# netlist
text = open(netlist_file).read()
tops = re.findall(r'^module\s+(\S+)', text, re.M)
if tops != ['dagupan_dir']:
    sys.exit(f'the netlist should hold only module dagupan_dir, it holds {" ".join(tops)}')
body = text[text.index(';') + 1:]
instance_pattern = re.compile(r'^\s*([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$', re.S)
pin_pattern = re.compile(r'\.(\w+)\(\s*(\\\S+\s|[^(){}\s]+)?\s*\)')
instances = []
aliases = {}
for statement in body.split(';'):
    statement = statement.strip()
    if statement.startswith('assign'):
        target, source = statement[len('assign'):].split('=', 1)
        aliases[plain(target)] = plain(source)
        continue
    match = instance_pattern.match(statement)
    if not match or match.group(1) in ('input', 'output', 'wire', 'inout'):
        continue
    pins = {pin: plain(net) if net else None for pin, net in pin_pattern.findall(match.group(3))}
    instances.append((match.group(1), plain(match.group(2)), pins))
masters = Counter(master for master, _, _ in instances)
print(f'netlist: {len(instances)} instances of {len(masters)} cells')

# models
# The clock gate's function is the same in every threshold voltage, so a Vt twin of one of our own models is
# built from it by renaming. A cell that has no connection anywhere is physical only (a tap or filler).
connected = {master for master, _, pins in instances if pins}
extra = []
missing = []
for master in sorted(masters):
    if master in own or master in library:
        continue
    twin = None
    match = re.match(r'(.*_ASAP7_75t_)(L|R|SL)$', master)
    if match:
        twin = next((match.group(1) + vt for vt in ('R', 'L', 'SL') if match.group(1) + vt in own), None)
    if twin:
        model = open(own[twin]).read()
        extra.append(re.sub(r'\bmodule\s+' + twin + r'\b', 'module ' + master, modules_of(model)[twin]))
        print(f'model: {master} from our own {twin}')
    elif master not in connected:
        extra.append(f'module {master};\nendmodule')
        print(f'model: {master} is physical only ({masters[master]} instances)')
    else:
        missing.append(master)
if missing:
    sys.exit(f'no model for {" ".join(missing)}')
with open(f'{build}/cells.v', 'w') as cells:
    for master in sorted(masters):
        if master in library and master not in own:
            cells.write(library[master] + '\n')
    cells.write('\n'.join(extra) + '\n')

# drivers of every net
directions = directions_of(open(library_file).read())
for path in own_files:
    directions.update(directions_of(open(path).read()))
for module in extra:
    directions.update(directions_of(module))
driver = {}
driver_count = Counter(aliases.keys())
by_name = {}
scan_flops = set()
spare_flops = set()
for master, name, pins in instances:
    by_name[name] = (master, pins)
    if master.startswith('SDFH') and name.startswith('spare_'):
        spare_flops.add(name)
    elif master.startswith('SDFH'):
        scan_flops.add(name)
    for pin, net in pins.items():
        if net is not None and directions[master].get(pin) == 'output':
            driver[net] = (master, name, pin)
            driver_count[net] += 1

# Walk back from a net through buffers, inverters and assigns to the pin or port that drives it, and count the
# inverters passed.
def walk_back(net):
    inversions = 0
    seen = set()
    while net is not None:
        if net in seen:
            return f'a loop through {net}', inversions
        seen.add(net)
        if driver_count[net] > 1:
            return f'{net} with {driver_count[net]} drivers', inversions
        if net in aliases:
            net = aliases[net]
            continue
        if net not in driver:
            return net, inversions
        master, name, pin = driver[net]
        if not re.match(r'(BUF|HB|INV)', master):
            return f'{name}/{pin}', inversions
        if master.startswith('INV'):
            inversions += 1
        net = by_name[name][1].get('A')
    return 'nothing', inversions

# chain list
header = {}
chain_flops = defaultdict(list)
chain = None
for line in open(chains_file):
    if line.startswith('chain '):
        _, index, clock, length = line.split()
        chain = int(index)
        header[chain] = (clock, int(length))
    elif line.strip():
        chain_flops[chain].append(plain(line))

# Every stage inverts, so a chain's parity is its length plus the inverters on the way.
listed = Counter()
table = []
for chain in range(17):
    problems = []
    clock, length = header.get(chain, ('none', 0))
    flops = chain_flops.get(chain, [])
    if chain not in header:
        problems.append('has no entry in the chain list')
    elif clock not in ('core_clk', 'fabric_clk'):
        problems.append(f'is on an unknown clock {clock}')
    elif length != len(flops):
        problems.append(f'has length {length} in its header but lists {len(flops)} flops')
    inversions = 0
    previous = f'scan_in[{chain}]'
    listed.update(flops)
    for flop in flops:
        if flop not in scan_flops and flop not in spare_flops:
            problems.append(f'{flop} is not a scan flop in the netlist')
            break
        source, count = walk_back(by_name[flop][1].get('SI'))
        if source != previous:
            problems.append(f'SI of {flop} comes from {source}, not from {previous}')
            break
        inversions += count + 1
        previous = f'{flop}/QN'
    else:
        source, count = walk_back(f'scan_out[{chain}]')
        if source != previous:
            problems.append(f'scan_out[{chain}] comes from {source}, not from {previous}')
        inversions += count
    for problem in problems:
        print(f'chain {chain}: {problem}')
    word = length | (inversions % 2) << 16 | (clock == 'fabric_clk') << 17 | (not problems) << 18
    table.append(f'{word:08x}')
with open(f'{build}/chains.hex', 'w') as out:
    out.write('\n'.join(table) + '\n')

unchained = scan_flops - set(listed)
if unchained:
    print(f'scan: {len(unchained)} scan flops are on no chain, such as {sorted(unchained)[0]}')
for flop, count in listed.items():
    if count > 1:
        print(f'scan: {flop} is listed {count} times')
print(f'scan: {len(set(listed) & scan_flops)} of {len(scan_flops)} scan flops are on a chain, '
      f'{len(spare_flops)} spare flops off the chains')
with open(f'{build}/unchained', 'w') as out:
    out.write(f'{len(unchained) + sum(1 for count in listed.values() if count > 1)}\n')
EOF
then
  echo "SCAN SHIFT FAIL: netlist or chain list"
  exit 1
fi

# simulation
# Icarus keeps unknowns, so an unknown reaching scan_out is seen. Verilator, which is two-state, took as long
# to build the netlist as Icarus takes to build and run it.
start=$(date +%s)
if ! iverilog -g2012 -o "$build/scan_shift.vvp" -s scan_shift_tb \
    tb/dir_tb_pkg.sv tb/models/*.v "$build/cells.v" "$netlist" tests/scan_shift_tb.sv > "$build/compile.log" 2>&1; then
  grep -v warning "$build/compile.log" | head -n 20
  echo "SCAN SHIFT FAIL: compile"
  exit 1
fi
vvp -n "$build/scan_shift.vvp" +chains="$build/chains.hex" +unchained="$(cat "$build/unchained")" > "$build/sim.log" 2>&1 || true
grep -v '\$finish called' "$build/sim.log"
echo "simulation: $(( $(date +%s) - start )) s with Icarus"

if grep -qx 'SCAN SHIFT PASS' "$build/sim.log"; then
  exit 0
fi
grep -q '^SCAN SHIFT FAIL' "$build/sim.log" || echo "SCAN SHIFT FAIL: no verdict"
exit 1
