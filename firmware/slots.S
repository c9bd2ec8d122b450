        .equ    WORK_HALF, 0x10000000
        .equ    OTHER_HALF, 0x10000800
        .equ    LOOKUP_PORT, 0x20000000
        .equ    CONTROL, 0x30000000
        .equ    DIRECT_TABLE, 0x0000        # 64 words in the lookup memory

        .equ    KEY0, 0x00
        .equ    KEY1, 0x04
        .equ    KEY2, 0x08
        .equ    KEY3, 0x0C
        .equ    LAUNCH, 0x10
        .equ    PENDING, 0x14
        .equ    RESULT, 0x100
        .equ    LAST_SLOT, RESULT_SLOTS - 1
        .equ    LAST_RESULT, RESULT + 16 * LAST_SLOT
        .equ    DONE, 0x00
        .equ    STATUS, 0x04
        .equ    ENGINE_ID, 0x08

        .equ    OP_HASH, 0x000
        .equ    OP_IPV4, 0x100
        .equ    OP_IPV6, 0x200
        .equ    OP_DIRECT, 0x300

        .equ    INDICES, 8                  # header bytes 0 to 7, direct-table indices
        .equ    ADDRESS4, 8 + 8             # IPv4 address as a little-endian word
        .equ    ADDRESS6, 8 + 16            # IPv6 bits 127:64 as a little-endian doubleword
        .equ    HASH_KEY, 8 + 24            # 16 key bytes in key order
        .equ    OUT, 8                      # results overwrite the header from byte 0
        .equ    SIGNATURE, OUT + 60

        # 2001:db8:1:2345::/64 of the test tables, a walk over all seven levels
        .equ    DEEP_ROUTE6_LOW, 0x00012345
        .equ    DEEP_ROUTE6_HIGH, 0x20010db8

        # s11 = rotate_left(s11, 5) ^ value
        .macro  FOLD value
        slli    t6, s11, 5
        srli    s11, s11, 27
        or      s11, s11, t6
        xor     s11, s11, \value
        .endm

        # Direct read of table word (\index & 63) into slot \slot.
        .macro  DIRECT slot, index
        andi    t0, \index, 63
        slli    t0, t0, 4
        addi    t0, t0, DIRECT_TABLE
        sw      t0, KEY0(s1)
        li      t0, OP_DIRECT + \slot
        sw      t0, LAUNCH(s1)
        .endm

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
        li      s4, 0                       # next packet's first read launched

wait_packet:
        lw      t0, STATUS(s2)
        andi    t0, t0, 1
        beqz    t0, wait_packet

# INPUTS
        lbu     a0, INDICES + 0(s0)
        lbu     a1, INDICES + 1(s0)
        lbu     a2, INDICES + 2(s0)
        lw      a3, ADDRESS4(s0)
        lw      a4, ADDRESS6(s0)
        lw      a5, ADDRESS6 + 4(s0)
        lw      a6, HASH_KEY(s0)
        lw      a7, HASH_KEY + 4(s0)
        lw      s5, HASH_KEY + 8(s0)
        lw      s6, HASH_KEY + 12(s0)

# READ LAUNCHED BY THE PACKET BEFORE
        bnez    s4, first_launched
        DIRECT  LAST_SLOT, a0
first_launched:
        li      s4, 0
        lw      s7, LAST_RESULT(s1)
        lw      s8, LAST_RESULT + 12(s1)

# SECOND LAUNCH TO A PENDING SLOT
        # Case "launch meets return": the second launch waits for the first result and
        # is released by it on slot 0, which must read pending until the second result is in.
        li      s11, 0
        DIRECT  0, a0
        DIRECT  0, a1
        lw      t0, PENDING(s1)
        FOLD    t0
        lw      t1, RESULT + 0(s1)
        lw      t2, RESULT + 4(s1)
        lw      t3, RESULT + 8(s1)
        lw      t4, RESULT + 12(s1)
        sw      t1, OUT + 0(s0)
        sw      t2, OUT + 4(s0)
        sw      t3, OUT + 8(s0)
        sw      t4, OUT + 12(s0)
        lw      t0, PENDING(s1)
        FOLD    t0

# EVERY SLOT PENDING, READ BACK IN REVERSE
        li      t2, 0
        mv      t3, a2
launch_all:
        andi    t0, t3, 63
        slli    t0, t0, 4
        addi    t0, t0, DIRECT_TABLE
        sw      t0, KEY0(s1)
        ori     t0, t2, OP_DIRECT
        sw      t0, LAUNCH(s1)
        addi    t2, t2, 1
        addi    t3, t3, 5
        li      t0, RESULT_SLOTS
        bne     t2, t0, launch_all

        li      t5, 0
        li      t2, LAST_SLOT
read_all:
        slli    t0, t2, 4
        add     t0, t0, s1
        andi    t1, t2, 3
        slli    t1, t1, 2
        add     t0, t0, t1
        lw      t1, RESULT(t0)
        slli    t4, t5, 3
        srli    t5, t5, 29
        or      t5, t5, t4
        xor     t5, t5, t1
        addi    t2, t2, -1
        bgez    t2, read_all
        sw      t5, OUT + 16(s0)
        sw      t1, OUT + 20(s0)

# LOADS RIGHT BEHIND THEIR LAUNCH
        # Case "return releases a held load", with an older result in each slot
        sw      a6, KEY0(s1)
        sw      a7, KEY1(s1)
        sw      s5, KEY2(s1)
        sw      s6, KEY3(s1)
        li      t0, OP_HASH + 1
        sw      t0, LAUNCH(s1)
        lw      t1, RESULT + 16 + 8(s1)
        lw      t2, RESULT + 16 + 0(s1)
        lw      t3, RESULT + 16 + 4(s1)
        sw      t1, OUT + 24(s0)
        sw      t2, OUT + 28(s0)
        sw      t3, OUT + 32(s0)

        sw      a3, KEY0(s1)
        li      t0, OP_IPV4 + 2
        sw      t0, LAUNCH(s1)
        sw      a4, KEY0(s1)
        sw      a5, KEY1(s1)
        li      t0, OP_IPV6 + 3
        sw      t0, LAUNCH(s1)
        lw      t1, RESULT + 32 + 0(s1)
        lw      t2, RESULT + 32 + 8(s1)
        lw      t3, RESULT + 48 + 0(s1)
        lw      t4, RESULT + 48 + 8(s1)
        sw      t1, OUT + 36(s0)
        sw      t2, OUT + 40(s0)
        sw      t3, OUT + 44(s0)
        sw      t4, OUT + 48(s0)
        sw      s7, OUT + 52(s0)
        sw      s8, OUT + 56(s0)

# HELD LOAD PASSED BY ANOTHER SLOT'S RETURN
        # Case "return releases a held load", second part: slot 5's direct read returns
        # long before slot 4's seven-level walk, while the load from slot 4 waits, and
        # must not release it.
        li      t0, DEEP_ROUTE6_LOW
        sw      t0, KEY0(s1)
        li      t0, DEEP_ROUTE6_HIGH
        sw      t0, KEY1(s1)
        li      t0, OP_IPV6 + 4
        sw      t0, LAUNCH(s1)
        DIRECT  5, a2
        lw      t1, RESULT + 64 + 0(s1)
        lw      t2, RESULT + 64 + 8(s1)
        lw      t3, RESULT + 80 + 4(s1)
        FOLD    t1
        FOLD    t2
        FOLD    t3

# FLUSHED STORES
        # Both stores follow a taken jump and are flushed, so no request may leave,
        # slot 6 must stay idle and KEY2 must keep its value.
        li      t0, OP_DIRECT + 6
        j       1f
        sw      t0, LAUNCH(s1)
        sw      zero, KEY2(s1)
1:

# KEY READ-BACK
        lw      t1, KEY0(s1)
        lw      t2, KEY1(s1)
        lw      t3, KEY2(s1)
        lw      t4, KEY3(s1)
        FOLD    t1
        FOLD    t2
        FOLD    t3
        FOLD    t4
        lw      t0, PENDING(s1)
        FOLD    t0

# LINES FAR APART
        jal     ra, far_calls
        FOLD    t1
        sw      s11, SIGNATURE(s0)

# NEXT PACKET'S FIRST READ BEFORE DONE
        lw      t0, STATUS(s2)
        andi    t0, t0, 2
        beqz    t0, hand_back
        lbu     t1, INDICES(s9)
        DIRECT  LAST_SLOT, t1
        li      s4, 1

hand_back:
        lui     t0, 0x10                    # forward flag
        or      t0, t0, s3
        sw      t0, 4(s0)
        sw      zero, DONE(s2)
        j       wait_packet

# FAR ROUTINES
        # Each routine lies 512, 1024 or 2048 bytes past the line that calls it, so the
        # two lines are in the cache at once, in words of the data SRAM that differ in
        # one address bit, and the call returns into the first line after the second
        # was filled. The gaps are never executed.
        .balign 64
far_calls:
        li      t1, 0
        jal     t2, far_512
        addi    t1, t1, 1
        jal     t2, far_1024
        addi    t1, t1, 2
        jal     t2, far_2048
        addi    t1, t1, 4
        ret

        .org    far_calls + 512
far_512:
        addi    t1, t1, 0x10
        jr      t2

        .org    far_calls + 1024
far_1024:
        addi    t1, t1, 0x20
        jr      t2

        .org    far_calls + 2048
far_2048:
        addi    t1, t1, 0x40
        jr      t2
