/^move job_hold /d
/^gate job_hold/d
