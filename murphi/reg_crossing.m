-- ============================================================================
-- reg_crossing.m
-- Register port request and acknowledge crossing
-- ============================================================================

-- Not modelled: the request fields beyond one access tag, read and write as
-- separate kinds (every core access both returns data and has an effect),
-- and clock ratios outside 3 to 4 core edges per reg_clk edge.

-- ----------------------------------------------------------------------------
-- Sizes and design options
-- ----------------------------------------------------------------------------

const
  TAGS             : 3;      -- access tags in circulation
  TAG_ID           : 3;      -- read data of the ID register
  TAG_NONE         : 4;      -- reset value of a data or field register
  CORE_MIN_RESET   : 16;     -- clk edges with the core reset applied
  REG_MIN_RESET    : 4;      -- reg_clk edges with the register reset applied
  CORE_PER_REG_MIN : 3;      -- clk edges between two reg_clk edges
  CORE_PER_REG_MAX : 4;
  DONE_TARGET      : 2;      -- accesses completed after the last reset

  RDATA_RESET      : false;  -- core read data register cleared by rst_n
  FIELDS_RESET     : false;  -- request field register cleared by reg_rst_n
  SYNC_HELD        : false;  -- synchronizer stages held clear in reset

type
  tag_t       : 0..TAGS-1;
  data_t      : 0..TAG_NONE;
  reg_state_t : enum { R_IDLE, R_REQ, R_DONE, R_ID };
  kind_t      : enum { K_CORE, K_ID };

var
  -- master
  m_req            : boolean;
  m_kind           : kind_t;
  m_tag            : tag_t;

  -- reg_clk domain
  r_reset          : boolean;
  r_reset_edges    : 0..REG_MIN_RESET;
  r_state          : reg_state_t;
  core_req         : boolean;
  reg_ack          : boolean;
  reg_rdata        : data_t;
  field_tag        : data_t;
  ack_s1           : boolean;
  ack_s2           : boolean;
  ack_fresh        : boolean;

  -- clk domain
  c_reset          : boolean;
  c_reset_edges    : 0..CORE_MIN_RESET;
  req_s1           : boolean;
  req_s2           : boolean;
  req_fresh        : boolean;
  core_ack         : boolean;
  core_rdata       : data_t;

  -- clock phase
  core_edges       : 0..CORE_PER_REG_MAX;

  -- checker state
  performed        : boolean;
  perf_since_reset : 0..1;
  acked            : boolean;
  abandon_window   : boolean;
  prev_ack_s2      : boolean;
  quiet            : boolean;
  done_after_quiet : 0..DONE_TARGET;

-- ----------------------------------------------------------------------------
-- Synchronizer stage one
-- ----------------------------------------------------------------------------

-- A change since the last edge may be missed once (metastable first stage).
function sample(input : boolean; stage : boolean; fresh : boolean; late : boolean) : boolean;
begin
  if input != stage & fresh & late then
    return stage;
  endif;
  return input;
end;

-- ----------------------------------------------------------------------------
-- Start: both domains in reset, synchronizers unknown
-- ----------------------------------------------------------------------------

ruleset phase : 0..CORE_PER_REG_MAX; a1 : boolean; a2 : boolean; q1 : boolean; q2 : boolean do
startstate "power up"
  m_req := false;
  undefine m_kind;
  m_tag := 0;
  r_reset := true;
  r_reset_edges := 0;
  r_state := R_IDLE;
  core_req := false;
  reg_ack := false;
  undefine reg_rdata;
  field_tag := TAG_NONE;
  ack_s1 := a1;
  ack_s2 := a2;
  ack_fresh := true;
  c_reset := true;
  c_reset_edges := 0;
  req_s1 := q1;
  req_s2 := q2;
  req_fresh := true;
  core_ack := false;
  core_rdata := TAG_NONE;
  core_edges := phase;
  performed := false;
  perf_since_reset := 0;
  acked := false;
  abandon_window := true;
  prev_ack_s2 := a2;
  quiet := false;
  done_after_quiet := 0;
endstartstate;
endruleset;

-- ----------------------------------------------------------------------------
-- Resets
-- ----------------------------------------------------------------------------

-- The synchronizer output falls at once, the flops clear at the next edge.
rule "core reset asserted"
  !c_reset & !quiet
==>
begin
  c_reset := true;
  c_reset_edges := 0;
  perf_since_reset := 0;
endrule;

rule "core reset released"
  c_reset & c_reset_edges = CORE_MIN_RESET
==>
begin
  c_reset := false;
  undefine c_reset_edges;
endrule;

-- The bench abandons its access when the register reset is asserted.
rule "register reset asserted"
  !r_reset & !quiet
==>
begin
  r_reset := true;
  r_reset_edges := 0;
  m_req := false;
  undefine m_kind;
endrule;

rule "register reset released"
  r_reset & r_reset_edges = REG_MIN_RESET
==>
begin
  r_reset := false;
  undefine r_reset_edges;
endrule;

rule "resets stop"
  !quiet
==>
begin
  quiet := true;
endrule;

-- ----------------------------------------------------------------------------
-- clk edge
-- ----------------------------------------------------------------------------

ruleset late : boolean do
rule "clk edge"
  core_edges < CORE_PER_REG_MAX & (late -> req_fresh)
==>
var
  seen_req : boolean;
  old_ack  : boolean;
begin
  seen_req := req_s2;
  old_ack := core_ack;
  core_edges := core_edges + 1;

  -- synchronizer
  if c_reset & SYNC_HELD then
    req_s1 := false;
    req_s2 := false;
  else
    req_s2 := req_s1;
    req_s1 := sample(core_req, req_s1, req_fresh, late);
  endif;
  req_fresh := false;

  -- reset
  if c_reset then
    core_ack := false;
    if RDATA_RESET then
      core_rdata := TAG_NONE;
    endif;
    if c_reset_edges < CORE_MIN_RESET then
      c_reset_edges := c_reset_edges + 1;
    endif;

  -- access, performed once per request
  elsif seen_req & !core_ack then
    assert field_tag != TAG_NONE "core performed an access with reset fields";
    assert !acked "access performed after its acknowledge";
    assert perf_since_reset = 0 "access performed twice between core resets";
    performed := true;
    perf_since_reset := perf_since_reset + 1;
    core_ack := true;
    core_rdata := field_tag;

  -- release
  elsif !seen_req then
    core_ack := false;
  endif;

  if core_ack != old_ack then
    ack_fresh := true;
  endif;
endrule;
endruleset;

-- ----------------------------------------------------------------------------
-- reg_clk edge, with the bench
-- ----------------------------------------------------------------------------

-- Bench actions: 0 none, 1 raise a core access, 2 raise an ID read, 3 drop.
ruleset action : 0..3; late : boolean do
rule "reg_clk edge"
  core_edges >= CORE_PER_REG_MIN
  & (late -> ack_fresh)
  & (action = 1 -> !m_req & !reg_ack)
  & (action = 2 -> !m_req & !reg_ack)
  & (action = 3 -> m_req & reg_ack)
==>
var
  seen_ack : boolean;
  seen_req : boolean;
  old_req  : boolean;
begin
  seen_ack := ack_s2;
  seen_req := m_req;
  old_req := core_req;
  core_edges := 0;

  -- synchronizer
  if r_reset & SYNC_HELD then
    ack_s1 := false;
    ack_s2 := false;
  else
    ack_s2 := ack_s1;
    ack_s1 := sample(core_ack, ack_s1, ack_fresh, late);
  endif;
  ack_fresh := false;

  -- reset
  if r_reset then
    r_state := R_IDLE;
    core_req := false;
    reg_ack := false;
    undefine reg_rdata;
    if FIELDS_RESET then
      field_tag := TAG_NONE;
    endif;
    if r_reset_edges < REG_MIN_RESET then
      r_reset_edges := r_reset_edges + 1;
    endif;
    abandon_window := true;

  else
    switch r_state

    case R_IDLE:
      if seen_ack != prev_ack_s2 then
        assert abandon_window "acknowledge edge in IDLE";
      endif;
      if seen_req & m_kind = K_ID then
        r_state := R_ID;
        reg_ack := true;
        reg_rdata := TAG_ID;
      elsif seen_req & !seen_ack then
        r_state := R_REQ;
        core_req := true;
        field_tag := m_tag;
        performed := false;
        perf_since_reset := 0;
        acked := false;
        abandon_window := false;
      endif;

    case R_REQ:
      assert !(prev_ack_s2 & !seen_ack) "acknowledge fell in REQ";
      if seen_ack then
        assert performed "acknowledge before the access was performed";
        assert perf_since_reset = 1 | c_reset "acknowledged access undone by a finished core reset";
        assert core_rdata = field_tag "read data of another access";
        assert seen_req & m_kind = K_CORE & m_tag = field_tag "acknowledge without its request";
        r_state := R_DONE;
        core_req := false;
        reg_ack := true;
        reg_rdata := core_rdata;
        acked := true;
      endif;

    case R_DONE:
      assert !(!prev_ack_s2 & seen_ack) "acknowledge rose in DONE";
      if !seen_ack & !seen_req then
        r_state := R_IDLE;
        reg_ack := false;
        undefine reg_rdata;
      endif;

    case R_ID:
      if seen_ack != prev_ack_s2 then
        assert abandon_window "acknowledge edge during an ID read";
      endif;
      if !seen_req then
        r_state := R_IDLE;
        reg_ack := false;
        undefine reg_rdata;
      endif;

    endswitch;
  endif;
  prev_ack_s2 := seen_ack;

  if core_req != old_req then
    req_fresh := true;
  endif;

  -- bench
  switch action
  case 1:
    m_req := true;
    m_kind := K_CORE;
    m_tag := (m_tag + 1) % TAGS;
  case 2:
    m_req := true;
    m_kind := K_ID;
  case 3:
    if m_kind = K_CORE then
      assert reg_rdata = m_tag "bench read another access's data";
      if quiet & done_after_quiet < DONE_TARGET then
        done_after_quiet := done_after_quiet + 1;
      endif;
    else
      assert reg_rdata = TAG_ID "bench read wrong ID data";
    endif;
    m_req := false;
    undefine m_kind;
  endswitch;
endrule;
endruleset;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "acknowledge only in DONE or ID"
  reg_ack -> r_state = R_DONE | r_state = R_ID;

invariant "no acknowledge while the register domain is in reset"
  r_reset & r_reset_edges > 0 -> !reg_ack;

liveness "accesses complete once resets stop"
  quiet & done_after_quiet = DONE_TARGET;
