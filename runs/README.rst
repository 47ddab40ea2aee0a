.. ---------------------------------------------------------------------------
.. README.rst   table of the layout and sign-off runs
.. ---------------------------------------------------------------------------

=================
Lindyhop-ACQ runs
=================

Each run that decided something has a record in this folder.  Slack is in
picoseconds at SS with 5% OCV and 30 ps setup uncertainty, from the flow's own
timer unless the record says sign-off.  Hold is not judged before the clock
tree.  A dash means the stage did not reach that figure.

The runs are listed in the following table.

=====  =======  ==========  =================  ========  =======  ======  ========  =====  ============
Run    Commit   Level       Stage reached      WNS       TNS      Hold    Overflow  DRC    Area (um2)
=====  =======  ==========  =================  ========  =======  ======  ========  =====  ============
R01    6dca224  both        synthesis          +7 est.   0        -       -         -      14,053 cell  
R02    bba194e  acq_slice   detailed place     +26.6     0        -       -         -      28,577 core
R03    bba194e  both        bench (sign-off)   -         -        -       -         -      -
R04    34dd88b  acq_slice   final, extracted   +24.0     0        +5.9    0         0      29,898 core
R05    b7519cf  lindyhop    detailed place     +77.5     0        -       -         -      273,083 die
R06    8cde832  both        CI, early checks   -         -        -       -         -      -
R07    73e25f7  both        bench (sign-off)   -         -        -       -         -      -
R08    73e25f7  acq_slice   whole sign-off     +30.1     0        +5.6    0         0      29,898 core
R09    02515bd  lindyhop    final, sign-off    +13.5     0        -177    0         -      273,083 die
R10    be8846e  acq_slice   whole sign-off     +35.6     0        +10.0   0         0      29,898 core
R11    fcf8c44  lindyhop    final, flat        +19.8     0        +10.1   0         0      273,083 die
R12    a317a48  both        whole sign-off     +37.2     0        +2.6    0         0      273,083 die
R13    64dd84e  lindyhop    whole sign-off     +33.7     0        +10.2   0         0      273,083 die
R14    0811f67  both        release sign-off   +35.6     0        +8.4    0         0      273,083 die
R15    8142c0e  acq_slice   power (sign-off)   -         -        -       -         -      30,275 die
R16    05100ca  both        record (sign-off)  +33.9     0        +3.7    0         0      273,083 die
R17    20876cf  both        release sign-off   +33.9     0        +3.7    0         0      273,083 die
R18    20876cf  both        flat, sign-off RC  +29.0     0        +3.7    -         -      273,083 die
R19    d4262b3  acq_slice   trial synthesis    -         -        -       -         -      -
R20    83d29d3  both        record (sign-off)  +31.1     0        +5.5    0         0      264,409 die
R21    189e4ae  both        release sign-off   +31.1     0        +5.5    0         0      264,409 die
R22    674b4da  acq_slice   final, flow        +25.9     0        +12.0   0         0      28,658 die
R23    189e4ae  acq_slice   tree, sign-off RC  -         -        -       -         -      28,658 die
R24    958ba7f  both        record (sign-off)  +25.7     0        +11.8   0         0      264,409 die
R25    b89b81a  both        release sign-off   +25.7     0        +11.8   0         0      264,409 die
R26    b89b81a  both        output port trace  -         -        -       -         -      264,409 die
R27    c7f6b70  both        final, flow        +28.4     0        +12.1   2         0      264,409 die
R28    1bbc296  both        record (sign-off)  +31.1     0        +0.4    0         0      264,409 die
R29    cfcd44c  both        record (sign-off)  +22.8     0        +11.2   0         0      264,409 die
R30    d1c08de  both        release sign-off   +22.8     0        +11.2   0         0      264,409 die
R31    eae4197  both        record (sign-off)  +34.4     0        +11.2   0         0      264,409 die
R32    63106ee  both        release sign-off   +34.4     0        +11.2   0         0      264,409 die
R33    d0cba3f  both        release sign-off   +34.4     0        +11.2   0         0      264,409 die
R34    83928d8  both        own case, CI       -         -        -       -         -      -
R35    a386adf  both        bench with fault   -         -        -       -         -      -
=====  =======  ==========  =================  ========  =======  ======  ========  =====  ============
