# Slack gate fault: a routed level with negative hold at FF, one router violation and one net without wire
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tseq_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 2 ;
- first BUFx2_ASAP7_75t_L + PLACED ( 1000 1080 ) N ;
- second BUFx2_ASAP7_75t_L + PLACED ( 3000 1080 ) N ;
END COMPONENTS
NETS 3 ;
- routed ( first Y ) ( second A ) + USE SIGNAL
  + ROUTED M2 ( 1100 1200 ) ( 3100 * ) ;
- unrouted ( PIN smp_valid ) ( first A ) + USE SIGNAL ;
- single ( second Y ) + USE SIGNAL ;
END NETS
END DESIGN
