        .equ    WORK_HALF, 0x10000000
        .equ    CONTROL, 0x30000000
        .equ    DONE, 0x00
        .equ    STATUS, 0x04
        .equ    ENGINE_ID, 0x08
        .equ    CYCLE, 0x10

        .equ    OUT, 8                      # signatures overwrite the header from byte 0
        .equ    SCRATCH, 0x100              # free part of the work half
        .equ    POINTER, SCRATCH + 0x40     # holds the address SCRATCH + 0x80
        .equ    TARGET, SCRATCH + 0x44      # holds a jump target
        .equ    SCRATCH_END, SCRATCH + 0xA0 # past the last scratch word used

# SIGNATURE
        # s11 = rotate_left(s11, 5) ^ value
        .macro  FOLD value
        slli    t6, s11, 5
        srli    s11, s11, 27
        or      s11, s11, t6
        xor     s11, s11, \value
        .endm

        .macro  CHECKPOINT word
        sw      s11, OUT + 4 * (\word)(s0)
        .endm

        .macro  NOPS count
        .rept   \count
        nop
        .endr
        .endm

# DEPENDENCY DISTANCE TESTS (the consumer is \d instructions after the producer)
        .macro  ALU_TO_ALU d
        add     a6, a0, a1
        NOPS    \d - 1
        sub     a7, a6, a2
        FOLD    a7
        xor     a6, a1, a3
        NOPS    \d - 1
        sub     a7, a2, a6
        FOLD    a7
        addi    a6, a4, 0x333
        NOPS    \d - 1
        add     a7, a6, a6
        FOLD    a7
        .endm

        .macro  LOAD_TO_ALU d
        lw      a6, SCRATCH(s0)
        NOPS    \d - 1
        add     a7, a6, a1
        FOLD    a7
        lw      a6, SCRATCH + 4(s0)
        NOPS    \d - 1
        sub     a7, a1, a6
        FOLD    a7
        lh      a6, SCRATCH + 2(s0)
        NOPS    \d - 1
        xor     a7, a6, a6
        or      a7, a7, a6
        FOLD    a7
        .endm

        .macro  TO_STORE d
        addi    a6, a0, \d
        NOPS    \d - 1
        sw      a6, SCRATCH + 8(s0)
        addi    a6, s0, SCRATCH + 0x10 + 4 * \d
        NOPS    \d - 1
        sw      a1, 0(a6)
        lw      a6, SCRATCH(s0)
        NOPS    \d - 1
        sw      a6, SCRATCH + 12(s0)
        lw      a6, POINTER(s0)
        NOPS    \d - 1
        sw      a2, 4 * \d(a6)
        lw      a7, SCRATCH + 8(s0)
        FOLD    a7
        lw      a7, SCRATCH + 0x10 + 4 * \d(s0)
        FOLD    a7
        lw      a7, SCRATCH + 12(s0)
        FOLD    a7
        lw      a7, SCRATCH + 0x80 + 4 * \d(s0)
        FOLD    a7
        .endm

        .macro  LOAD_TO_LOAD d
        lw      a6, POINTER(s0)
        NOPS    \d - 1
        lw      a7, 0(a6)
        FOLD    a7
        .endm

        # Both operands are set to differ from the producer's value beforehand, so a
        # missed bypass turns the branch the other way.
        .macro  TO_BRANCH d
        not     a6, a0
        li      a7, 1
        NOPS    3
        mv      a6, a0
        NOPS    \d - 1
        beq     a6, a0, 1f
        li      a7, 2
1:      FOLD    a7
        not     a6, a1
        li      a7, 3
        NOPS    3
        addi    a6, a1, 0
        NOPS    \d - 1
        bne     a1, a6, 2f
        li      a7, 4
2:      FOLD    a7
        not     a6, a0
        li      a7, 5
        NOPS    3
        lw      a6, SCRATCH(s0)
        NOPS    \d - 1
        bne     a6, a0, 3f
        li      a7, 6
3:      FOLD    a7
        not     a6, a0
        li      a7, 7
        NOPS    3
        lw      a6, SCRATCH(s0)
        NOPS    \d - 1
        bgeu    a0, a6, 4f
        li      a7, 8
4:      FOLD    a7
        .endm

        .macro  TO_JALR d
        la      t3, 3f
        mv      a6, t3
        la      t4, 1f
        NOPS    3
        addi    a6, t4, 0
        NOPS    \d - 1
        jalr    ra, 0(a6)
        li      a7, 0x100
1:      sub     a7, ra, t4
        FOLD    a7
        la      t4, 2f
        sw      t4, TARGET(s0)
        NOPS    3
        lw      a6, TARGET(s0)
        NOPS    \d - 1
        jalr    ra, 0(a6)
        li      a7, 0x200
2:      sub     a7, ra, t4
        FOLD    a7
        j       4f
3:      li      a7, 0x300 + \d
        FOLD    a7
4:
        .endm

        .macro  STORE_TO_LOAD d
        sb      a3, SCRATCH + 0x20 + (\d & 3)(s0)
        NOPS    \d - 1
        lw      a7, SCRATCH + 0x20(s0)
        FOLD    a7
        sh      a4, SCRATCH + 0x24 + 2 * (\d & 1)(s0)
        NOPS    \d - 1
        lhu     a7, SCRATCH + 0x24 + 2 * (\d & 1)(s0)
        FOLD    a7
        sw      a5, SCRATCH + 0x28(s0)
        NOPS    \d - 1
        lb      a7, SCRATCH + 0x28 + (\d & 3)(s0)
        FOLD    a7
        .endm

        .macro  DISTANCE d, word
        ALU_TO_ALU      \d
        LOAD_TO_ALU     \d
        TO_STORE        \d
        LOAD_TO_LOAD    \d
        CHECKPOINT      \word
        TO_BRANCH       \d
        TO_JALR         \d
        STORE_TO_LOAD   \d
        CHECKPOINT      \word + 1
        .endm

        .macro  BRANCH op, first, second, mark
        li      a7, \mark
        \op     \first, \second, 1f
        addi    a7, a7, 1
1:      FOLD    a7
        .endm

        .text
        .globl  _start
_start:
        li      s0, WORK_HALF
        li      s2, CONTROL
        lw      s3, ENGINE_ID(s2)
        andi    s3, s3, 7
        slli    s3, s3, 24

wait_packet:
        lw      t0, STATUS(s2)
        andi    t0, t0, 1
        beqz    t0, wait_packet

# REGISTER FILE
        # Every register but s11 is written with its own pattern, read back from the
        # flops long after, complemented and read back again, so each of its bits is
        # seen at 0 and 1. s0, s2 and s3 are set up again afterwards.
        li      s11, 0
        .irp    register, 1,2,3,4,5,6,7,8,9,10,11,12,13,14,15,16,17,18,19,20,21,22,23,24,25,26,28,29,30,31
        li      x\register, (0x9E3779B9 * \register) & 0xFFFFFFFF
        .endr
        .irp    register, 1,2,3,4,5,6,7,8,9,10,11,12,13,14,15,16,17,18,19,20,21,22,23,24,25,26,28,29,30,31
        xor     s11, s11, x\register
        not     x\register, x\register
        .endr
        .irp    register, 1,2,3,4,5,6,7,8,9,10,11,12,13,14,15,16,17,18,19,20,21,22,23,24,25,26,28,29,30,31
        add     s11, s11, x\register
        .endr
        li      s0, WORK_HALF
        li      s2, CONTROL
        lw      s3, ENGINE_ID(s2)
        andi    s3, s3, 7
        slli    s3, s3, 24

        lw      s10, CYCLE(s2)

# CLEAR SCRATCH
        # The halves are not cleared by reset, and the narrow stores below leave
        # bytes of the words they share unwritten, so the words read back whole
        # must start from zero.
        addi    t0, s0, SCRATCH
        addi    t1, s0, SCRATCH_END
clear_scratch:
        sw      zero, 0(t0)
        addi    t0, t0, 4
        bne     t0, t1, clear_scratch

# OPERANDS FROM THE HEADER
        lw      a0, OUT + 0(s0)
        lw      a1, OUT + 4(s0)
        lw      a2, OUT + 8(s0)
        lw      a3, OUT + 12(s0)
        lw      a4, OUT + 16(s0)
        lw      a5, OUT + 20(s0)
        lw      s4, OUT + 24(s0)
        lw      s5, OUT + 28(s0)
        lbu     s6, OUT + 32(s0)
        lbu     s7, OUT + 33(s0)
        li      s8, 0x80000000
        li      s9, -1
        sw      a0, SCRATCH(s0)
        sw      s4, SCRATCH + 4(s0)
        addi    t0, s0, SCRATCH + 0x80
        sw      t0, POINTER(s0)
        sw      a5, SCRATCH + 0x80(s0)

# REGISTER OPERATIONS
        add     a7, a0, a1
        FOLD    a7
        sub     a7, a0, a1
        FOLD    a7
        sll     a7, a2, s6
        FOLD    a7
        slt     a7, a0, a1
        FOLD    a7
        slt     a7, s8, a1
        FOLD    a7
        sltu    a7, a0, a1
        FOLD    a7
        sltu    a7, s8, s9
        FOLD    a7
        xor     a7, a2, a3
        FOLD    a7
        srl     a7, a3, s7
        FOLD    a7
        sra     a7, a3, s6
        FOLD    a7
        sra     a7, s8, s7
        FOLD    a7
        or      a7, a4, a5
        FOLD    a7
        and     a7, a4, a5
        FOLD    a7
        CHECKPOINT 0

# IMMEDIATE OPERATIONS
        addi    a7, a0, -2048
        FOLD    a7
        addi    a7, a1, 2047
        FOLD    a7
        slti    a7, a2, -1
        FOLD    a7
        slti    a7, a2, 0
        FOLD    a7
        sltiu   a7, a3, -1
        FOLD    a7
        sltiu   a7, s6, 128
        FOLD    a7
        xori    a7, a4, -1
        FOLD    a7
        xori    a7, a4, 0x555
        FOLD    a7
        ori     a7, a5, -1366
        FOLD    a7
        andi    a7, s4, 0x7F0
        FOLD    a7
        andi    a7, s4, -16
        FOLD    a7
        slli    a7, s5, 0
        FOLD    a7
        slli    a7, s5, 31
        FOLD    a7
        srli    a7, s5, 1
        FOLD    a7
        srai    a7, s5, 17
        FOLD    a7
        srai    a7, s8, 31
        FOLD    a7
        lui     a7, 0xFEDCB
        FOLD    a7
        auipc   a7, 0x12345
        FOLD    a7
        CHECKPOINT 1

# LOADS AND STORES OF EVERY WIDTH
        sw      a1, SCRATCH + 0x30(s0)
        lb      a7, SCRATCH + 0x30(s0)
        FOLD    a7
        lb      a7, SCRATCH + 0x31(s0)
        FOLD    a7
        lb      a7, SCRATCH + 0x32(s0)
        FOLD    a7
        lb      a7, SCRATCH + 0x33(s0)
        FOLD    a7
        lbu     a7, SCRATCH + 0x31(s0)
        FOLD    a7
        lbu     a7, SCRATCH + 0x33(s0)
        FOLD    a7
        lh      a7, SCRATCH + 0x30(s0)
        FOLD    a7
        lh      a7, SCRATCH + 0x32(s0)
        FOLD    a7
        lhu     a7, SCRATCH + 0x32(s0)
        FOLD    a7
        sb      a2, SCRATCH + 0x34(s0)
        sb      a3, SCRATCH + 0x35(s0)
        sb      a4, SCRATCH + 0x36(s0)
        sb      a5, SCRATCH + 0x37(s0)
        lw      a7, SCRATCH + 0x34(s0)
        FOLD    a7
        sh      a2, SCRATCH + 0x38(s0)
        sh      a3, SCRATCH + 0x3A(s0)
        sh      s9, SCRATCH + 0x3C(s0)
        sb      s8, SCRATCH + 0x3F(s0)
        lw      a7, SCRATCH + 0x38(s0)
        FOLD    a7
        lw      a7, SCRATCH + 0x3C(s0)
        FOLD    a7
        lw      x0, SCRATCH(s0)
        add     a7, x0, a1
        FOLD    a7
        addi    x0, a0, 5
        add     a7, x0, x0
        FOLD    a7
        fence

        # A load followed at once by a store waits in writeback while the store
        # reads its word, and must keep the word it loaded.
        lw      a7, SCRATCH + 0x34(s0)
        sw      a1, SCRATCH + 0x98(s0)
        FOLD    a7
        lbu     a7, SCRATCH + 0x39(s0)
        sh      a2, SCRATCH + 0x9A(s0)
        FOLD    a7
        lh      a7, SCRATCH + 0x3A(s0)
        sb      a3, SCRATCH + 0x9C(s0)
        FOLD    a7
        lw      a7, SCRATCH + 0x98(s0)
        FOLD    a7
        lw      a7, SCRATCH + 0x9C(s0)
        FOLD    a7
        CHECKPOINT 2

# BRANCHES AND JUMPS
        BRANCH  beq, a0, a0, 0x10
        BRANCH  beq, a0, a1, 0x20
        BRANCH  bne, a0, a1, 0x30
        BRANCH  bne, a2, a2, 0x40
        BRANCH  blt, a0, a1, 0x50
        BRANCH  blt, s8, s9, 0x60
        BRANCH  blt, s9, s8, 0x70
        BRANCH  bge, a2, a3, 0x80
        BRANCH  bge, s9, s9, 0x90
        BRANCH  bge, s8, zero, 0xA0
        BRANCH  bltu, a4, a5, 0xB0
        BRANCH  bltu, s8, s9, 0xC0
        BRANCH  bltu, s9, zero, 0xD0
        BRANCH  bgeu, s4, s5, 0xE0
        BRANCH  bgeu, s8, s9, 0xF0
        BRANCH  bgeu, zero, zero, 0x110

        andi    t0, s6, 7
        li      a7, 0
count_down:
        add     a7, a7, a1
        addi    t0, t0, -1
        bgez    t0, count_down
        FOLD    a7

        jal     ra, 1f
        li      a7, 0x400
1:      la      t4, 1b
        sub     a7, ra, t4
        FOLD    a7
        la      t4, 2f
        jalr    ra, 1(t4)
        li      a7, 0x500
2:      la      t4, 2b
        sub     a7, t4, ra
        FOLD    a7
        jal     zero, 3f
        li      a7, 0x600
        FOLD    a7
3:      CHECKPOINT 3

# FLUSHED DONE
        # Both stores follow a taken jump and are flushed, so neither may hand the
        # packet back. STATUS shows it, because stores after a hand-back still land
        # in the half until it is unloaded.
        j       4f
        sw      zero, DONE(s2)
        sw      zero, DONE(s2)
4:      lw      t0, STATUS(s2)
        andi    t0, t0, 1
        FOLD    t0

# BYPASS PRIORITY
        addi    a6, a0, 1
        addi    a6, a6, 2
        addi    a6, a6, 3
        add     a7, a6, a6
        FOLD    a7
        addi    a6, a0, 1
        addi    a6, a1, 2
        nop
        add     a7, a6, a6
        FOLD    a7
        lw      a6, SCRATCH(s0)
        addi    a6, a1, 7
        add     a7, a6, a6
        FOLD    a7
        lui     a6, 0x12345
        add     a7, a6, a0
        FOLD    a7
        auipc   a6, 0
        sub     a7, a6, a0
        FOLD    a7
        CHECKPOINT 4

# DEPENDENCY DISTANCES 1 TO 4
        DISTANCE 1, 5
        DISTANCE 2, 7
        DISTANCE 3, 9
        DISTANCE 4, 11

# FETCH ACROSS 64 KB
        li      t1, 0
        jal     t2, across_64k
        FOLD    t1

# CYCLE COUNTER
        # More than 1024 instructions lie between the two reads, so at least as many
        # cycles, and far fewer than 2^20.
        lw      t0, CYCLE(s2)
        sub     t0, t0, s10
        srli    t1, t0, 10
        snez    t1, t1
        srli    t0, t0, 20
        seqz    t0, t0
        and     t1, t1, t0
        FOLD    t1

# MIXED WIDTH STORES INTO THE HEADER
        sw      a0, OUT + 52(s0)
        sb      s11, OUT + 52(s0)
        srli    t0, s11, 8
        sb      t0, OUT + 54(s0)
        srli    t0, s11, 16
        sh      t0, OUT + 56(s0)
        sh      s11, OUT + 58(s0)
        srli    t0, s11, 24
        sb      t0, OUT + 61(s0)
        lhu     t1, OUT + 52(s0)
        sh      t1, OUT + 62(s0)
        sb      t0, OUT + 60(s0)

# HAND-BACK
        lui     t0, 0x10                    # forward flag
        or      t0, t0, s3
        sw      t0, 4(s0)
        sw      zero, DONE(s2)
        j       wait_packet

# CODE AT 64 KB
        # Sequential fetch from the last words below 64 KB into the first above it,
        # which carries through every fetch address bit from 2 to 16.
        .org    0x10000 - 8
across_64k:
        addi    t1, t1, 1
        addi    t1, t1, 2
        addi    t1, t1, 4
        jr      t2
