# ============================================================================
# scan_chain_file.py  Reader of the scan chain hand-off file
# ============================================================================
import re

CHAIN = re.compile(r"chain\s+(\d+)\s+(scan_in\[\d+\])\s+(scan_out\[\d+\])\s+(\d+)\s+(true|inverted)$")
FLOP = re.compile(r"flop\s+(\d+)\s+(true|inverted)\s+(\S+)$")
DIGEST = re.compile(r"#\s*Netlist SHA-256\s+([0-9a-f]{64})$")


class ChainFileError(Exception):
    pass


def read_chains(path, count=16):
    """The chains of a chain file, in order, and the digest of its netlist.
    Each chain is a dict with index, scan_in, scan_out, length, inverted and
    flops, a list of (name, inverted) from scan_in."""
    chains = []
    digest = None
    seen = {}
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            line = line.rstrip("\n")
            where = f"{path}:{number}"
            if line.startswith("#"):
                match = DIGEST.match(line)
                if match:
                    digest = match[1]
                continue
            match = CHAIN.match(line)
            if match:
                index = int(match[1])
                if index != len(chains):
                    raise ChainFileError(f"{where}: chain {index} where chain {len(chains)} belongs")
                if match[2] != f"scan_in[{index}]" or match[3] != f"scan_out[{index}]":
                    raise ChainFileError(f"{where}: chain {index} runs from {match[2]} to {match[3]}")
                finish(chains, path)
                chains.append({"index": index, "scan_in": match[2], "scan_out": match[3],
                               "length": int(match[4]), "inverted": match[5] == "inverted", "flops": []})
                continue
            match = FLOP.match(line)
            if match and chains:
                chain = chains[-1]
                position = int(match[1])
                if position != len(chain["flops"]) + 1:
                    raise ChainFileError(f"{where}: position {position} where {len(chain['flops']) + 1} belongs")
                if match[3] in seen:
                    raise ChainFileError(f"{where}: {match[3]} is listed already at line {seen[match[3]]}")
                seen[match[3]] = number
                chain["flops"].append((match[3], match[2] == "inverted"))
                continue
            raise ChainFileError(f"{where}: unparsed line: {line[:80]}")
    finish(chains, path)
    if len(chains) != count:
        raise ChainFileError(f"{path}: {len(chains)} chains, not {count}")
    return chains, digest


def finish(chains, path):
    if chains and len(chains[-1]["flops"]) != chains[-1]["length"]:
        chain = chains[-1]
        raise ChainFileError(f"{path}: chain {chain['index']} lists {len(chain['flops'])} flops, "
                             f"not its {chain['length']}")
