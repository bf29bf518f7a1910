#!/usr/bin/env python3
"""Write the chain lengths of a level's scan_chains.txt as plusargs for the scan shift testbench."""
import argparse
import sys


def read_chains(path):
    chains = {}
    current = None
    with open(path) as listing:
        for line in listing:
            if line.startswith("#") or not line.strip():
                continue
            if line.startswith("chain "):
                words = line.split()
                current = int(words[1])
                chains[current] = {"words": words[2:], "flops": 0}
            elif current is not None:
                chains[current]["flops"] += 1
    return chains


def chain_length(chains, index, blocks, path):
    chain = chains[index]
    words = chain["words"]

    # a chain of a placed block: its length comes from the block's own listing
    if len(words) >= 4 and words[1] == "block":
        instance, block_chain = words[2], int(words[3])
        if instance not in blocks:
            sys.exit(f"{path}: chain {index} names block {instance}, which has no --block listing")
        block_chains = blocks[instance]
        if block_chain not in block_chains:
            sys.exit(f"{path}: chain {index} names {instance} chain {block_chain}, which is not listed")
        return chain_length(block_chains, block_chain, {}, instance)

    stated = int(words[1])
    if stated != chain["flops"]:
        sys.exit(f"{path}: chain {index} states {stated} flops but lists {chain['flops']}")
    return stated


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("chains")
    parser.add_argument("--block", action="append", default=[], metavar="INSTANCE=LISTING",
                        help="listing of a block's chains, once for every instance")
    parser.add_argument("--wrong", metavar="CHAIN", type=int,
                        help="state one chain a flop longer than it is")
    args = parser.parse_args()

    block_files = {}
    blocks = {}
    for item in args.block:
        instance, listing = item.split("=", 1)
        if listing not in block_files:
            block_files[listing] = read_chains(listing)
        blocks[instance] = block_files[listing]

    chains = read_chains(args.chains)
    if sorted(chains) != list(range(len(chains))):
        sys.exit(f"{args.chains}: chains are not numbered 0 to {len(chains) - 1}")

    print(f"+chains={len(chains)}")
    for index in sorted(chains):
        length = chain_length(chains, index, blocks, args.chains)
        if index == args.wrong:
            length += 1
        print(f"+chain_length_{index}={length}")


if __name__ == "__main__":
    main()
