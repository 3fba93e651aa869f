/^primitive/ { in_primitive = 1 }
in_primitive {
    print
    if (/^endprimitive/) in_primitive = 0
    next
}

# The kit models the regular-threshold cells only. Each module is written again for the low and super-low
# thresholds, which behave alike, while the primitives stay single behind their own guards.
/^module/ { in_module = 1; block = "" }
in_module {
    block = block $0 "\n"
    if (/^endmodule/) {
        in_module = 0
        split("R L SL", flavours, " ")
        for (i = 1; i <= 3; i++) {
            copy = block
            gsub(/_ASAP7_75t_R/, "_ASAP7_75t_" flavours[i], copy)
            printf "%s", copy
        }
    }
    next
}

/^`/ { print }
