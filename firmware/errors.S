        .equ    WORK_HALF, 0x10000000
        .equ    OTHER_HALF, 0x10000800
        .equ    LOOKUP_PORT, 0x20000000
        .equ    CONTROL, 0x30000000
        .equ    UNMAPPED, 0x40000000

        .equ    SELECTOR, 8 + 0x30          # header byte 0x30
        .equ    BEFORE_MARK, 8 + 0x34       # written before the faulting instruction
        .equ    AFTER_MARK, 8 + 0x38        # written only if the fault is not taken
        .equ    COUNTER_MARK, 8 + 0x3C      # cycle counter step and high half
        .equ    LAUNCH, 0x10
        .equ    RESULT, 0x100
        .equ    DONE, 0x00
        .equ    STATUS, 0x04
        .equ    ENGINE_ID, 0x08
        .equ    SEQUENCE, 0x0C
        .equ    CYCLE, 0x10
        .equ    FORWARD, 0x10               # upper immediate of flag bit 48
        .equ    FUNCTION7_CASES, 17
        .equ    OPCODE_CASES, 42
        .equ    CASES, 16 + FUNCTION7_CASES + OPCODE_CASES + 2
        .equ    SLOW_ROUNDS, 100            # about 400 cycles
        .equ    SWEEP_ROUNDS, 48            # about 190 cycles

        # x6 = x11 op x11 with an encoding whose funct7 no RV32I instruction has
        .macro  BAD_FUNCTION7 opcode, function7, function3
        .word   (\function7 << 25) | (11 << 20) | (11 << 15) | (\function3 << 12) | (6 << 7) | \opcode
        j       not_taken
        .endm
        .equ    OP, 0x33
        .equ    OP_IMMEDIATE, 0x13

        # An opcode one bit away from a legal one, in an encoding that would not trap
        # if it were taken for that one: x6 and s0 in the fields of LOAD, STORE,
        # OP-IMM, OP, BRANCH, FENCE, LUI and AUIPC, a JAL to the next word, or a JALR
        # to a2, which holds not_taken.
        .macro  BAD_OPCODE opcode
        .word   (8 << 15) | (6 << 7) | \opcode
        j       not_taken
        .endm
        .macro  BAD_OPCODE_JAL opcode
        .word   (4 << 20) | (6 << 7) | \opcode
        j       not_taken
        .endm
        .macro  BAD_OPCODE_JALR opcode
        .word   (12 << 15) | (6 << 7) | \opcode
        j       not_taken
        .endm

        .text
        .globl  _start
_start:
        li      s0, WORK_HALF
        li      s1, LOOKUP_PORT
        li      s2, CONTROL
        li      s9, OTHER_HALF
        lw      s3, ENGINE_ID(s2)
        andi    s3, s3, 7

        # The jump and the branch in this engine's block each end a line, and the line
        # behind each is never run, so no refill may ask for it. The lines are cold after
        # every core reset.
        la      t2, redirect_blocks + 60
        slli    t0, s3, 8
        add     t2, t2, t0
        jr      t2
redirect_return:
        slli    s3, s3, 24

wait_packet:
        lw      t0, STATUS(s2)
        andi    t0, t0, 1
        beqz    t0, wait_packet

        lui     t0, FORWARD
        or      t0, t0, s3
        sw      t0, 4(s0)
        lbu     a0, SELECTOR(s0)
        lw      t0, SEQUENCE(s2)
        lui     t1, 0xA5A50
        or      t1, t1, a0
        slli    t0, t0, 8
        or      t1, t1, t0
        sw      t1, BEFORE_MARK(s0)

        # Two reads in one cycle after the other, which no stall can separate, differ
        # by 1. The run ends long before the counter reaches bit 20.
        .balign 8
        lw      t0, CYCLE(s2)
        lw      t1, CYCLE(s2)
        sub     t1, t1, t0
        srli    t0, t0, 20
        slli    t0, t0, 20
        or      t1, t1, t0
        sw      t1, COUNTER_MARK(s0)
        sltiu   t0, a0, CASES
        bnez    t0, dispatch
        li      a0, 0
dispatch:
        la      t2, cases
        slli    a0, a0, 2
        add     t2, t2, a0
        lui     a1, 0x5A5A5
        la      a2, not_taken
        jr      t2

# ONE JUMP PER SELECTOR
cases:
        j       normal
        j       environment_call
        j       breakpoint
        j       illegal
        j       misaligned_load
        j       other_half_store
        j       unmapped_load
        j       endless
        j       misaligned_store
        j       instruction_store
        j       narrow_register_access
        j       slot_beyond_last
        j       misaligned_jump
        j       instruction_load
        j       result_beyond_last
        j       status_store
        .set    variant, 0
        .rept   FUNCTION7_CASES
        j       function7_cases + 8 * variant
        .set    variant, variant + 1
        .endr
        .set    variant, 0
        .rept   OPCODE_CASES
        j       opcode_cases + 8 * variant
        .set    variant, variant + 1
        .endr
        j       slow
        j       store_against_watchdog

# ILLEGAL FUNCT7 OF EVERY BIT
        # Each bit set alone against both legal values, and the alternate value on
        # functions and shifts that have no alternate form.
function7_cases:
        BAD_FUNCTION7 OP, 0x01, 0
        BAD_FUNCTION7 OP, 0x02, 0
        BAD_FUNCTION7 OP, 0x04, 0
        BAD_FUNCTION7 OP, 0x08, 0
        BAD_FUNCTION7 OP, 0x10, 0
        BAD_FUNCTION7 OP, 0x40, 0
        BAD_FUNCTION7 OP, 0x21, 0
        BAD_FUNCTION7 OP, 0x22, 5
        BAD_FUNCTION7 OP, 0x24, 0
        BAD_FUNCTION7 OP, 0x28, 5
        BAD_FUNCTION7 OP, 0x30, 0
        BAD_FUNCTION7 OP, 0x60, 5
        BAD_FUNCTION7 OP, 0x20, 1
        BAD_FUNCTION7 OP, 0x20, 7
        BAD_FUNCTION7 OP_IMMEDIATE, 0x20, 1
        BAD_FUNCTION7 OP_IMMEDIATE, 0x22, 5
        BAD_FUNCTION7 OP_IMMEDIATE, 0x01, 5

# ILLEGAL OPCODE ONE BIT FROM A LEGAL ONE
opcode_cases:
        .irp    opcode, 0x01,0x02,0x07,0x0B,0x0D,0x0E,0x11,0x12,0x15,0x16,0x1B,0x1F,0x21,0x22,0x27,0x2B
        BAD_OPCODE \opcode
        .endr
        .irp    opcode, 0x2F,0x31,0x32,0x35,0x36,0x3B,0x3F,0x43,0x4F,0x53,0x57,0x61,0x62,0x6B,0x77
        BAD_OPCODE \opcode
        .endr
        .irp    opcode, 0x2F,0x4F,0x6B,0x6D,0x6E,0x7F
        BAD_OPCODE_JAL \opcode
        .endr
        .irp    opcode, 0x27,0x47,0x65,0x66,0x77
        BAD_OPCODE_JALR \opcode
        .endr

normal:
        j       hand_back

# A healthy program, longer than the gap between two loads into one engine
slow:
        li      t1, SLOW_ROUNDS
slow_round:
        addi    t1, t1, -1
        bnez    t1, slow_round
        j       hand_back

# A fixed delay, then the last store to the header right before DONE. The testbench
# steps the watchdog limit across these two stores.
store_against_watchdog:
        li      t1, SWEEP_ROUNDS
sweep_round:
        addi    t1, t1, -1
        bnez    t1, sweep_round
        j       not_taken

environment_call:
        ecall
        j       not_taken

breakpoint:
        ebreak
        j       not_taken

illegal:
        .word   0x00000000
        j       not_taken

misaligned_load:
        lw      t1, 2(s0)
        j       not_taken

other_half_store:
        sw      a1, 0(s9)
        j       not_taken

unmapped_load:
        li      t2, UNMAPPED
        lw      t1, 0(t2)
        j       not_taken

endless:
        j       endless

misaligned_store:
        sh      a1, 9(s0)
        j       not_taken

instruction_store:
        sw      a1, 0x100(zero)
        j       not_taken

narrow_register_access:
        lhu     t1, STATUS(s2)
        j       not_taken

slot_beyond_last:
        li      t1, 15
        sw      t1, LAUNCH(s1)
        j       not_taken

misaligned_jump:
        la      t2, not_taken
        addi    t2, t2, 2
        jr      t2

instruction_load:
        lw      t1, 0x40(zero)
        j       not_taken

result_beyond_last:
        lw      t1, RESULT + 16 * RESULT_SLOTS(s1)
        j       not_taken

status_store:
        sw      a1, STATUS(s2)
        j       not_taken

# A fault that was not taken leaves its own mark in the header.
not_taken:
        sw      a1, AFTER_MARK(s0)

hand_back:
        sw      zero, DONE(s2)
        j       wait_packet

# REDIRECT BLOCKS
        # One block of four lines per engine: a jump in the last word of the first line,
        # a branch in the last word of the third, and nothing run in the second and fourth.
        .balign 256
redirect_blocks:
        .rept   8
        .skip   60
        j       . + 128
        .skip   124
        beq     zero, zero, redirect_return
        .skip   64
        .endr
