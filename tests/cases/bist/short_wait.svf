! sf_cluster memory BIST sequence with a wait that ends before the run, edited from scripts/bist_sequence
! Keep req_valid low and clk running at 900 MHz throughout.
TRST OFF;
ENDIR IDLE;
ENDDR IDLE;
STATE RESET;
STATE IDLE;

! Start a run on all 32 macros
SIR 4 TDI (3);
SDR 33 TDI (000008001);
RUNTEST 20000 SCK;

! Read the summary: valid, not busy, done, not refused, no failure
SIR 4 TDI (4);
RUNTEST 1 TCK;
SDR 60 TDI (000000000000000) TDO (000000000000005) MASK (FFFFFFFF000001F);

! Macro 0: selected and passing
SIR 4 TDI (3);
SDR 33 TDI (000008000);
SIR 4 TDI (4);
RUNTEST 1 TCK;
SDR 60 TDI (000000000000000) TDO (000000000000001) MASK (00000000000FC01);

! Macro 1: selected and passing
SIR 4 TDI (3);
SDR 33 TDI (010008000);
SIR 4 TDI (4);
RUNTEST 1 TCK;
SDR 60 TDI (000000000000000) TDO (000000000000401) MASK (00000000000FC01);

! Macro 2: selected and passing
SIR 4 TDI (3);
SDR 33 TDI (020008000);
SIR 4 TDI (4);
RUNTEST 1 TCK;
SDR 60 TDI (000000000000000) TDO (000000000000801) MASK (00000000000FC01);

! Macro 3: selected and passing
SIR 4 TDI (3);
SDR 33 TDI (030008000);
SIR 4 TDI (4);
RUNTEST 1 TCK;
SDR 60 TDI (000000000000000) TDO (000000000000C01) MASK (00000000000FC01);

! Macro 4: selected and passing
SIR 4 TDI (3);
SDR 33 TDI (040008000);
SIR 4 TDI (4);
RUNTEST 1 TCK;
SDR 60 TDI (000000000000000) TDO (000000000001001) MASK (00000000000FC01);

! Macro 5: selected and passing
SIR 4 TDI (3);
SDR 33 TDI (050008000);
SIR 4 TDI (4);
RUNTEST 1 TCK;
SDR 60 TDI (000000000000000) TDO (000000000001401) MASK (00000000000FC01);

! Macro 6: selected and passing
SIR 4 TDI (3);
SDR 33 TDI (060008000);
SIR 4 TDI (4);
RUNTEST 1 TCK;
SDR 60 TDI (000000000000000) TDO (000000000001801) MASK (00000000000FC01);

! Macro 7: selected and passing
SIR 4 TDI (3);
SDR 33 TDI (070008000);
SIR 4 TDI (4);
RUNTEST 1 TCK;
SDR 60 TDI (000000000000000) TDO (000000000001C01) MASK (00000000000FC01);

! Macro 8: selected and passing
SIR 4 TDI (3);
SDR 33 TDI (080008000);
SIR 4 TDI (4);
RUNTEST 1 TCK;
SDR 60 TDI (000000000000000) TDO (000000000002001) MASK (00000000000FC01);

! Macro 9: selected and passing
SIR 4 TDI (3);
SDR 33 TDI (090008000);
SIR 4 TDI (4);
RUNTEST 1 TCK;
SDR 60 TDI (000000000000000) TDO (000000000002401) MASK (00000000000FC01);

! Macro 10: selected and passing
SIR 4 TDI (3);
SDR 33 TDI (0A0008000);
SIR 4 TDI (4);
RUNTEST 1 TCK;
SDR 60 TDI (000000000000000) TDO (000000000002801) MASK (00000000000FC01);

! Macro 11: selected and passing
SIR 4 TDI (3);
SDR 33 TDI (0B0008000);
SIR 4 TDI (4);
RUNTEST 1 TCK;
SDR 60 TDI (000000000000000) TDO (000000000002C01) MASK (00000000000FC01);

! Macro 12: selected and passing
SIR 4 TDI (3);
SDR 33 TDI (0C0008000);
SIR 4 TDI (4);
RUNTEST 1 TCK;
SDR 60 TDI (000000000000000) TDO (000000000003001) MASK (00000000000FC01);

! Macro 13: selected and passing
SIR 4 TDI (3);
SDR 33 TDI (0D0008000);
SIR 4 TDI (4);
RUNTEST 1 TCK;
SDR 60 TDI (000000000000000) TDO (000000000003401) MASK (00000000000FC01);

! Macro 14: selected and passing
SIR 4 TDI (3);
SDR 33 TDI (0E0008000);
SIR 4 TDI (4);
RUNTEST 1 TCK;
SDR 60 TDI (000000000000000) TDO (000000000003801) MASK (00000000000FC01);

! Macro 15: selected and passing
SIR 4 TDI (3);
SDR 33 TDI (0F0008000);
SIR 4 TDI (4);
RUNTEST 1 TCK;
SDR 60 TDI (000000000000000) TDO (000000000003C01) MASK (00000000000FC01);

! Macro 16: selected and passing
SIR 4 TDI (3);
SDR 33 TDI (100008000);
SIR 4 TDI (4);
RUNTEST 1 TCK;
SDR 60 TDI (000000000000000) TDO (000000000004001) MASK (00000000000FC01);

! Macro 17: selected and passing
SIR 4 TDI (3);
SDR 33 TDI (110008000);
SIR 4 TDI (4);
RUNTEST 1 TCK;
SDR 60 TDI (000000000000000) TDO (000000000004401) MASK (00000000000FC01);

! Macro 18: selected and passing
SIR 4 TDI (3);
SDR 33 TDI (120008000);
SIR 4 TDI (4);
RUNTEST 1 TCK;
SDR 60 TDI (000000000000000) TDO (000000000004801) MASK (00000000000FC01);

! Macro 19: selected and passing
SIR 4 TDI (3);
SDR 33 TDI (130008000);
SIR 4 TDI (4);
RUNTEST 1 TCK;
SDR 60 TDI (000000000000000) TDO (000000000004C01) MASK (00000000000FC01);

! Macro 20: selected and passing
SIR 4 TDI (3);
SDR 33 TDI (140008000);
SIR 4 TDI (4);
RUNTEST 1 TCK;
SDR 60 TDI (000000000000000) TDO (000000000005001) MASK (00000000000FC01);

! Macro 21: selected and passing
SIR 4 TDI (3);
SDR 33 TDI (150008000);
SIR 4 TDI (4);
RUNTEST 1 TCK;
SDR 60 TDI (000000000000000) TDO (000000000005401) MASK (00000000000FC01);

! Macro 22: selected and passing
SIR 4 TDI (3);
SDR 33 TDI (160008000);
SIR 4 TDI (4);
RUNTEST 1 TCK;
SDR 60 TDI (000000000000000) TDO (000000000005801) MASK (00000000000FC01);

! Macro 23: selected and passing
SIR 4 TDI (3);
SDR 33 TDI (170008000);
SIR 4 TDI (4);
RUNTEST 1 TCK;
SDR 60 TDI (000000000000000) TDO (000000000005C01) MASK (00000000000FC01);

! Macro 24: selected and passing
SIR 4 TDI (3);
SDR 33 TDI (180008000);
SIR 4 TDI (4);
RUNTEST 1 TCK;
SDR 60 TDI (000000000000000) TDO (000000000006001) MASK (00000000000FC01);

! Macro 25: selected and passing
SIR 4 TDI (3);
SDR 33 TDI (190008000);
SIR 4 TDI (4);
RUNTEST 1 TCK;
SDR 60 TDI (000000000000000) TDO (000000000006401) MASK (00000000000FC01);

! Macro 26: selected and passing
SIR 4 TDI (3);
SDR 33 TDI (1A0008000);
SIR 4 TDI (4);
RUNTEST 1 TCK;
SDR 60 TDI (000000000000000) TDO (000000000006801) MASK (00000000000FC01);

! Macro 27: selected and passing
SIR 4 TDI (3);
SDR 33 TDI (1B0008000);
SIR 4 TDI (4);
RUNTEST 1 TCK;
SDR 60 TDI (000000000000000) TDO (000000000006C01) MASK (00000000000FC01);

! Macro 28: selected and passing
SIR 4 TDI (3);
SDR 33 TDI (1C0008000);
SIR 4 TDI (4);
RUNTEST 1 TCK;
SDR 60 TDI (000000000000000) TDO (000000000007001) MASK (00000000000FC01);

! Macro 29: selected and passing
SIR 4 TDI (3);
SDR 33 TDI (1D0008000);
SIR 4 TDI (4);
RUNTEST 1 TCK;
SDR 60 TDI (000000000000000) TDO (000000000007401) MASK (00000000000FC01);

! Macro 30: selected and passing
SIR 4 TDI (3);
SDR 33 TDI (1E0008000);
SIR 4 TDI (4);
RUNTEST 1 TCK;
SDR 60 TDI (000000000000000) TDO (000000000007801) MASK (00000000000FC01);

! Macro 31: selected and passing
SIR 4 TDI (3);
SDR 33 TDI (1F0008000);
SIR 4 TDI (4);
RUNTEST 1 TCK;
SDR 60 TDI (000000000000000) TDO (000000000007C01) MASK (00000000000FC01);
