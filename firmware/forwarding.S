        .equ    WORK_HALF, 0x10000000
        .equ    OTHER_HALF, 0x10000800
        .equ    LOOKUP_PORT, 0x20000000
        .equ    CONTROL, 0x30000000

        .equ    KEY0, 0x00
        .equ    KEY1, 0x04
        .equ    KEY2, 0x08
        .equ    KEY3, 0x0C
        .equ    LAUNCH, 0x10
        .equ    RESULT, 0x100
        .equ    DONE, 0x00
        .equ    STATUS, 0x04
        .equ    ENGINE_ID, 0x08

        .equ    OP_HASH, 0x000
        .equ    OP_IPV4, 0x100
        .equ    OP_IPV6, 0x200

        .equ    L3_PLAIN, 8 + 14            # half offset of layer 3 after the Ethernet header
        .equ    L3_TAGGED, 8 + 18           # the same after an 802.1Q tag
        .equ    HEADER_END, 8 + 64

        .equ    KIND_IPV4, 0x10
        .equ    KIND_IPV6, 0x20
        .equ    KIND_MPLS, 0x30
        .equ    ROUTE_LAUNCHED, 1
        .equ    FLOW_LAUNCHED, 2

        .equ    CLASS_FLOW, 0x01000         # upper immediate of key byte 15 for 5-tuples
        .equ    CLASS_LABEL, 0x02000        # the same for MPLS labels
        .equ    TO_CONTROL, 0x40            # upper immediate of flag bit 50
        .equ    MISSED, 0xC0                # flag bits 50 and 51

        .text
        .globl  _start
_start:
        li      s0, WORK_HALF
        li      s9, OTHER_HALF
        li      s1, LOOKUP_PORT
        li      s2, CONTROL
        lw      s3, ENGINE_ID(s2)
        andi    s3, s3, 7
        slli    s3, s3, 24
        li      s7, 0xFFFF
        # Each packet's lookups go to a pair of result slots (0 and 1, or 2 and 3) that
        # alternates from packet to packet, so the next packet's lookups can be launched from
        # the other half while the current one still holds its results. Four slots suffice.
        li      s4, 0                       # first slot of the current packet
        li      s5, 0                       # next packet's lookups launched

wait_packet:
        lw      t0, STATUS(s2)
        andi    t0, t0, 1
        beqz    t0, wait_packet

# CURRENT PACKET LOOKUPS
        bnez    s5, already_launched
        mv      a0, s0
        mv      a1, s4
        jal     launch
        mv      s8, a2
        j       early_next
already_launched:
        mv      s8, s6
        li      s5, 0

# NEXT PACKET LOOKUPS
early_next:
        lw      t0, STATUS(s2)
        andi    t0, t0, 2
        beqz    t0, process
        mv      a0, s9
        xori    a1, s4, 2
        jal     launch
        mv      s6, a2
        li      s5, 1

# APPLY RESULTS
process:
        srli    t1, s8, 8
        add     t3, s0, t1
        slli    t5, s4, 4
        add     t5, t5, s1
        andi    t0, s8, 0x30
        li      t1, KIND_IPV4
        beq     t0, t1, forward_ipv4
        li      t1, KIND_IPV6
        beq     t0, t1, forward_ipv6
        li      t1, KIND_MPLS
        beq     t0, t1, forward_mpls
        lui     s10, TO_CONTROL
        j       write_descriptor

forward_ipv4:
        lbu     t0, 8(t3)                   # TTL
        li      t1, 2
        bltu    t0, t1, expired
        lw      t1, RESULT + 8(t5)
        lw      s10, RESULT(t5)
        andi    t1, t1, 1
        bnez    t1, ipv4_flow
        lui     s10, MISSED
ipv4_flow:
        andi    t1, s8, FLOW_LAUNCHED
        beqz    t1, ipv4_apply
        lw      t1, RESULT + 24(t5)
        andi    t1, t1, 1
        beqz    t1, ipv4_apply
        lw      s10, RESULT + 16(t5)
ipv4_apply:
        srli    t1, s10, 16
        andi    t1, t1, 1
        beqz    t1, write_descriptor

        # The checksum is updated as in RFC 1624 on the byte-swapped halfwords, which is
        # equivalent because the one's complement sum does not depend on byte order.
        lhu     t1, 8(t3)                   # TTL and protocol
        lhu     t2, 10(t3)                  # header checksum
        addi    t1, t1, -1
        sh      t1, 8(t3)
        xor     t2, t2, s7
        add     t2, t2, s7
        addi    t2, t2, -1
        srli    t4, t2, 16
        and     t2, t2, s7
        add     t2, t2, t4
        xor     t2, t2, s7
        sh      t2, 10(t3)
        j       write_descriptor

forward_ipv6:
        lbu     t0, 7(t3)                   # hop limit
        li      t1, 2
        bltu    t0, t1, expired
        lw      t1, RESULT + 8(t5)
        lw      s10, RESULT(t5)
        andi    t1, t1, 1
        bnez    t1, ipv6_apply
        lui     s10, MISSED
        j       write_descriptor
ipv6_apply:
        srli    t1, s10, 16
        andi    t1, t1, 1
        beqz    t1, write_descriptor
        addi    t0, t0, -1
        sb      t0, 7(t3)
        j       write_descriptor

forward_mpls:
        lbu     t0, 3(t3)                   # TTL of the top label
        li      t1, 2
        bltu    t0, t1, expired
        lw      t1, RESULT + 8(t5)
        lw      s10, RESULT(t5)
        andi    t1, t1, 1
        bnez    t1, mpls_apply
        lui     s10, MISSED
        j       write_descriptor
mpls_apply:
        srli    t1, s10, 16
        andi    t1, t1, 1
        beqz    t1, write_descriptor
        lw      t1, RESULT + 4(t5)          # outgoing label
        lhu     t2, 2(t3)                   # label bits 3:0, TC, S and TTL
        andi    t4, t1, 15
        addi    t2, t2, -256
        andi    t2, t2, -241
        slli    t4, t4, 4
        or      t2, t2, t4
        sh      t2, 2(t3)
        srli    t4, t1, 12
        srli    t6, t1, 4
        andi    t4, t4, 255
        andi    t6, t6, 255
        slli    t6, t6, 8
        or      t4, t4, t6
        sh      t4, 0(t3)
        j       write_descriptor

expired:
        lui     s10, TO_CONTROL

# DESCRIPTOR AND HAND-BACK
write_descriptor:
        slli    s10, s10, 8
        srli    s10, s10, 8
        or      s10, s10, s3
        sw      s10, 4(s0)

        # A packet that arrived after the early check still gets its lookups before DONE.
        bnez    s5, hand_back
        lw      t0, STATUS(s2)
        andi    t0, t0, 2
        beqz    t0, hand_back
        mv      a0, s9
        xori    a1, s4, 2
        jal     launch
        mv      s6, a2
        li      s5, 1
hand_back:
        sw      zero, DONE(s2)
        xori    s4, s4, 2
        j       wait_packet

# LAUNCH LOOKUPS OF THE PACKET IN HALF a0 INTO SLOTS a1 AND a1+1
launch:
        lw      t0, 0(a0)
        addi    t3, a0, L3_PLAIN
        li      a2, 0
        srli    t0, t0, 24
        andi    t0, t0, 15                  # type hint
        li      t1, 1
        beq     t0, t1, launch_ipv4
        li      t1, 2
        beq     t0, t1, launch_ipv6
        li      t1, 3
        beq     t0, t1, launch_mpls
        addi    t3, a0, L3_TAGGED
        li      t1, 4
        beq     t0, t1, launch_ipv4
        li      t1, 5
        beq     t0, t1, launch_ipv6
        ret

launch_ipv4:
        lbu     t0, 16(t3)                  # destination address
        lbu     t1, 17(t3)
        lbu     t2, 18(t3)
        lbu     t4, 19(t3)
        slli    t0, t0, 24
        slli    t1, t1, 16
        slli    t2, t2, 8
        or      t0, t0, t1
        or      t2, t2, t4
        or      t0, t0, t2
        sw      t0, KEY0(s1)
        ori     t0, a1, OP_IPV4
        sw      t0, LAUNCH(s1)
        sub     t6, t3, a0
        slli    t6, t6, 8
        ori     a2, t6, KIND_IPV4 | ROUTE_LAUNCHED

        # 5-tuple of a TCP or UDP first fragment
        lbu     t0, 9(t3)                   # protocol
        li      t1, 6
        beq     t0, t1, launch_flow
        li      t1, 17
        bne     t0, t1, launch_return
launch_flow:
        lbu     t1, 6(t3)
        lbu     t2, 7(t3)
        andi    t1, t1, 0x1F
        or      t1, t1, t2
        bnez    t1, launch_return
        lbu     t1, 0(t3)                   # header length
        addi    t2, a0, HEADER_END - 4
        andi    t1, t1, 15
        slli    t1, t1, 2
        add     t1, t1, t3                  # ports
        bltu    t2, t1, launch_return
        lhu     t2, 12(t3)
        lhu     t4, 14(t3)
        lhu     t5, 16(t3)
        lhu     t6, 18(t3)
        slli    t4, t4, 16
        slli    t6, t6, 16
        or      t2, t2, t4
        or      t5, t5, t6
        sw      t2, KEY0(s1)
        sw      t5, KEY1(s1)
        lhu     t2, 0(t1)
        lhu     t4, 2(t1)
        lui     t5, CLASS_FLOW
        or      t5, t5, t0
        slli    t4, t4, 16
        or      t2, t2, t4
        sw      t2, KEY2(s1)
        sw      t5, KEY3(s1)
        addi    t0, a1, 1 + OP_HASH
        sw      t0, LAUNCH(s1)
        ori     a2, a2, FLOW_LAUNCHED
launch_return:
        ret

launch_ipv6:
        lbu     t0, 24(t3)                  # destination bits 127:96
        lbu     t1, 25(t3)
        lbu     t2, 26(t3)
        lbu     t4, 27(t3)
        slli    t0, t0, 24
        slli    t1, t1, 16
        slli    t2, t2, 8
        or      t0, t0, t1
        or      t2, t2, t4
        or      t0, t0, t2
        sw      t0, KEY1(s1)
        lbu     t0, 28(t3)                  # destination bits 95:64
        lbu     t1, 29(t3)
        lbu     t2, 30(t3)
        lbu     t4, 31(t3)
        slli    t0, t0, 24
        slli    t1, t1, 16
        slli    t2, t2, 8
        or      t0, t0, t1
        or      t2, t2, t4
        or      t0, t0, t2
        sw      t0, KEY0(s1)
        ori     t0, a1, OP_IPV6
        sw      t0, LAUNCH(s1)
        sub     t6, t3, a0
        slli    t6, t6, 8
        ori     a2, t6, KIND_IPV6 | ROUTE_LAUNCHED
        ret

launch_mpls:
        lbu     t0, 0(t3)                   # label
        lbu     t1, 1(t3)
        lbu     t2, 2(t3)
        lui     t4, CLASS_LABEL
        slli    t0, t0, 12
        slli    t1, t1, 4
        srli    t2, t2, 4
        or      t0, t0, t1
        or      t0, t0, t2
        sw      t0, KEY0(s1)
        sw      zero, KEY1(s1)
        sw      zero, KEY2(s1)
        sw      t4, KEY3(s1)
        sw      a1, LAUNCH(s1)
        sub     t6, t3, a0
        slli    t6, t6, 8
        ori     a2, t6, KIND_MPLS | ROUTE_LAUNCHED
        ret
