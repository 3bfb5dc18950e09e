import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import scan_shift

source, target = sys.argv[1:3]
netlist = scan_shift.Netlist(source)
folder = os.path.dirname(os.path.abspath(target))
models, outputs, _ = scan_shift.build_models(netlist, folder)
chains = scan_shift.Chains(netlist, outputs)
width = netlist.ports["scan_in"][1]
flops = [chains.trace(index)[0] for index in range(width)]
with open(source) as file:
    text = file.read()


def span(name):
    written = name[1:] + " " if name.startswith("\\") else name
    match = re.search(r"(?<=\s)" + re.escape("\\" + written if name.startswith("\\") else written) + r"\s*\(", text)
    end = text.index(";", match.end())
    return match.start(), end


def pin(name, pin_name):
    start, end = span(name)
    match = re.compile(r"\." + pin_name + r"\s*\(\s*(.*?)\s*\)\s*[,)]", re.S).search(text, start, end)
    return match.start(1), match.end(1), match.group(1)


def replace(name, pin_name, value):
    global text
    start, end, _ = pin(name, pin_name)
    text = text[:start] + value + text[end:]


# two chain links swapped between the first two chains
first = flops[0][len(flops[0]) // 2]
second = flops[1][len(flops[1]) // 2]
first_input = pin(first, "SI")[2]
second_input = pin(second, "SI")[2]
replace(first, "SI", second_input)
replace(second, "SI", first_input)
print(f"chains 0 and 1: scan inputs of {first} and {second} swapped")

# one scan input cut
cut = flops[2][len(flops[2]) // 2]
replace(cut, "SI", "1'b0")
print(f"chain 2: scan input of {cut} tied low")

# one scan enable tied low, which the trace does not see and the shift does
held = flops[3][len(flops[3]) // 2]
replace(held, "SE", "1'b0")
print(f"chain 3: scan enable of {held} tied low")

with open(target, "w") as file:
    file.write(text)
