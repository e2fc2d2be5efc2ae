#!/usr/bin/env bash
status=0
for command in signoff gatesyn laypnr poppy eqcheck verilator openroad yosys klayout; do
    if ! command -v "$command" >/dev/null; then
        echo "missing tool: $command"
        status=1
    fi
done
exit $status
